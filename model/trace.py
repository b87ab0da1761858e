"""Per-pair and per-step dump of one burst of a test case."""

import argparse
import sys

from . import cases

COLUMNS = ("pass k i_e q_e i_o q_o dc_i dc_q p gc t_e t_o mag ph f td_e td_o mu ti_e ti_o "
           "D1 D2 hc d1 d2 word best ph_best e eo eh et y pe_e pe_o record").split()


def rows(result):
    for pass_num, run in enumerate(result.passes):
        for k in range(len(run.pairs)):
            pair, step = run.pairs[k], run.steps[k]
            row = {"pass": pass_num + 1, "k": k}
            row.update(pair)
            row.update(step)
            row["word"] = "%08x" % step["word"]
            row["y"] = step["y_delayed"]
            if pass_num == 1:
                fields = result.record_fields[k]
                row.update(pe_e=fields["pe_e"], pe_o=fields["pe_o"], record="%016x" % fields["record"])
            yield row


def write_trace(result, out):
    out.write(" ".join(COLUMNS) + "\n")
    for row in rows(result):
        out.write(" ".join(str(row.get(column, 0 if column in ("dc_i", "dc_q", "p", "gc") else "-"))
                           for column in COLUMNS) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("burst", type=int, help="burst index within the case, from 0")
    parser.add_argument("--rev", choices=sorted(cases.REVISIONS), default="base")
    parser.add_argument("--acs-units", type=int, choices=(16, 8), default=16)
    parser.add_argument("--out", help="output file (default stdout)")
    args = parser.parse_args()

    bursts = cases.read_case(args.case)
    if not 0 <= args.burst < len(bursts):
        sys.exit("case %s has %d bursts" % (args.case, len(bursts)))
    cfg = bursts[args.burst][0]
    if not cfg.enable:
        sys.exit("burst %d of case %s is discarded (analysis disabled)" % (args.burst, args.case))
    result = cases.run_case(bursts[:args.burst + 1], cases.REVISIONS[args.rev], args.acs_units)[-1]

    out = open(args.out, "w") if args.out else sys.stdout
    write_trace(result, out)
    if args.out:
        out.close()
    regs = result.regs
    print("end states %d %d, disagreements %d, hc %d, mu %d, f %d" % (
        result.passes[0].end_state, result.passes[1].end_state,
        sum(a != b for a, b in zip(*result.decided)), regs.hc, regs.mu, regs.f), file=sys.stderr)
    print("results " + " ".join("%08x" % r for r in result.results), file=sys.stderr)


if __name__ == "__main__":
    main()
