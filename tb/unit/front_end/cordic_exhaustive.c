/* CORDIC with narrowed y widths against the full-width reference, for all 2^32 inputs.
 *
 * usage: cordic_exhaustive W0,W1,...,W10
 * Wn is the width of y in iteration n. Prints the number of inputs whose
 * phase or magnitude differs and exits with 1 if there is any.
 */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define ITERATIONS 12

static const int angle[ITERATIONS] = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};
static int width[ITERATIONS - 1];

static int sat16(int value)
{
    return value > 32767 ? 32767 : value < -32768 ? -32768 : value;
}

static int wrap(int value, int bits)
{
    int mask = (1 << bits) - 1;
    value &= mask;
    return value >> (bits - 1) ? value - (1 << bits) : value;
}

static void reference(int i, int q, int *t, int *mag)
{
    int x = i, y = q, z = 0;
    if (x < 0) {
        x = sat16(-x);
        y = sat16(-y);
        z = 32768;
    }
    for (int n = 0; n < ITERATIONS; n++) {
        int xs = x >> n, ys = y >> n;
        if (y >= 0) {
            x += ys;
            y -= xs;
            z += angle[n];
        } else {
            x -= ys;
            y += xs;
            z -= angle[n];
        }
    }
    z &= 0xffff;
    *t = ((z + 8) >> 4) & 0xfff;
    *mag = x < 0 ? 0 : (x >> 5) > 4095 ? 4095 : x >> 5;
}

/* Pre-rotation folded into the first iteration as in the RTL, then x in 17
 * bits unsigned and y in width[n] bits. The phase is formed as in the last
 * of the four stages, from z before the angles of iterations 8 to 11 and the
 * signs of those iterations. */
static void narrowed(int i, int q, int *t, int *mag)
{
    int left = i < 0;
    int i_folded = left ? ~i & 0xffff : i;
    int q_folded = left ? ~q : q;
    int i_carry = left && i != -32768;
    int q_carry = left && q != -32768;
    int negative[ITERATIONS];
    int z = left ? 32768 : 0;
    int x, y;

    /* The adds take the sign as left ^ (q < 0), and y is replaced by -x0 for
     * q = 0 in the left half plane, where that sign is wrong. */
    int flip = left ^ (q < 0);
    negative[0] = left ? q > 0 : q < 0;
    x = (i_folded + (flip ? ~q_folded : q_folded) + i_carry + (q_carry ^ flip)) & 0x1ffff;
    y = wrap(q_folded + (flip ? i_folded : ~i_folded) + q_carry + (i_carry ^ !flip), width[0]);
    if (left && q == 0)
        y = i_carry ? i : -32767;

    for (int n = 1; n < ITERATIONS; n++) {
        int xs = x >> n, ys = y >> n;
        negative[n] = y < 0;
        x = (negative[n] ? x - ys : x + ys) & 0x1ffff;
        if (n < ITERATIONS - 1)
            y = wrap(negative[n] ? y + xs : y - xs, width[n]);
    }

    for (int n = 0; n < 8; n++)
        z += negative[n] ? -angle[n] : angle[n];
    int z_base = (z + 8 - angle[10] - angle[11] + (negative[8] ? -angle[8] : angle[8])
                  + (negative[9] ? -angle[9] : angle[9])) & 0xffff;
    int step_sum = (z_base & 15) + (negative[10] ? 0 : 2 * angle[10]) + (negative[11] ? 0 : 2 * angle[11]);
    *t = ((z_base >> 4) + (step_sum >> 4)) & 0xfff;
    *mag = x >> 5;
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: %s W0,W1,...,W10\n", argv[0]);
        return 2;
    }
    char *text = argv[1];
    for (int n = 0; n < ITERATIONS - 1; n++) {
        char *end;
        width[n] = (int)strtol(text, &end, 10);
        if (width[n] < 2 || width[n] > 17 || (*end != ',' && n < ITERATIONS - 2) || (*end != 0 && n == ITERATIONS - 2)) {
            fprintf(stderr, "bad width list %s\n", argv[1]);
            return 2;
        }
        text = end + 1;
    }

    long long mismatches = 0;
    long long checked = 0;
#pragma omp parallel for reduction(+ : mismatches, checked) schedule(static)
    for (int i = -32768; i < 32768; i++) {
        for (int q = -32768; q < 32768; q++) {
            int t_ref, mag_ref, t_new, mag_new;
            reference(i, q, &t_ref, &mag_ref);
            narrowed(i, q, &t_new, &mag_new);
            mismatches += t_ref != t_new || mag_ref != mag_new;
            checked++;
        }
    }
    printf("%lld inputs, %lld mismatches\n", checked, mismatches);
    return mismatches != 0 || checked != (1LL << 32);
}
