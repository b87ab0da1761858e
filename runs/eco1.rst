=====
ECO 1
=====

ECO 1 changes two things in both revisions (design plan, `ECO 1`). The
burst summary's mean frequency, bits 49:30, rounds to nearest as
``(freq + 256) >>> 9`` instead of flooring, and register 0x05 becomes
the read-only ``ECO`` register, which reads 1. The change is made on the
routed databases that ``make route`` rebuilds, and adds no register.

Plan
====

The frozen netlist
------------------

We read the cones on the routed databases of both revisions before
choosing any cell (build M's base, whose final revision is build L's).
Synthesis merged the summary's pair multiplexer into the record queue's
input multiplexer, so no net carries a summary bit on its own. Each of
the 20 bits (``j`` = 9 to 28 of the sum, summary bit ``j + 21``) has one
``sg13g2_a221oi_1`` whose ``A1`` and ``B1`` pins take the pair's result
registers ``u_sequencer.result_freq[0][j]`` and ``[1][j]`` directly. The
other terms of that gate select the pair and the buffer read data. The
cone of each of those 40 pins ends only at the three queue registers of
bit ``j + 21``; the other loads of the result registers go to the ring's
result words (``RES_FREQ``), the scan chain and the registers' own hold
multiplexers, and are left as they are.

The ring's read multiplexer ends at ``u_ring.u_node.frame_data[0..31]``,
whose ``D`` pin takes the read data when a read command is decoded and
the shifted frame otherwise. The read address is held in
``u_ring.read_address[6:0]`` (the node's ``byte_data[6:0]``, renamed by
synthesis) and ``u_ring.u_node.byte_data[7]``.

Cells
-----

The rounding is ``freq[28:9] + freq[8]``, the same function as bits 28:9
of ``freq + 256``. It is applied to each pair's result before the
existing multiplexer, so the multiplexer's select terms need not be
known:

- For each pair ``p``, a ripple incrementer: ``sum[j] = r[j] xor c[j]``
  and ``c[j+1] = r[j] and c[j]``, with ``c[9] = r[8]``. That is 20
  ``sg13g2_xor2_1`` and 19 ``sg13g2_and2_1``, 78 cells for both pairs.
- Each of the 40 pins moves from ``r[p][j]`` to ``sum[p][j]``.

``ECO`` reads 1, and 0x05 read 0 before, so only ``frame_data[0]``
changes. Its ``D`` becomes ``D or hit``, where ``hit`` is a read of
0x05: ``owned``, ``framed``, ``byte_index == 1`` and
``byte_data == 0x05``. That is a ``sg13g2_nor4_1``, two ``sg13g2_nor2_1``,
two ``sg13g2_and4_1``, a ``sg13g2_and2_1`` and a ``sg13g2_or2_1``, 7 cells.
The other 31 bits read 0 at 0x05 as before.

In all, 85 cells are added, none is removed or resized, and no register
is added, so the scan chains and the clock tree stay as they are.

Places
------

Each new cell goes on the free sites nearest the mean of the pins it
joins, in the row and orientation of that site, without moving a start
cell. The free sites of the routed database hold fill cells, so the fill
under each new cell is taken out and the gaps left beside it are filled
again. The result registers lie at x 1,550 to 1,970 um, y 730 to 810 um,
the multiplexer gates at x 1,910 to 1,990 um in the base, and the ring
node at x 1,370 to 1,520 um, y 880 to 970 um; in the final revision the
ring node lies at x 1,130 to 1,210 um, y 1,160 to 1,235 um. The branch
metrics, under the congestion spot of the final revision's picture, lie
at x 302 to 1,291 um, y 223 to 737 um in both revisions. No new cell may
be placed within 20 um of them, and the stage stops if one would be.

Nets
----

The nets routed again are the new cells' nets (85 outputs), the 42
result-register nets and the 7 ring register nets that gain loads, the
40 nets that lose a load at the multiplexer gates, and ``frame_data[0]``'s
old ``D`` net, about 175 in all. As in the timing ECO passes, the nets of
the cells that abut a new cell in its row are routed again too, since
the router picks pin access for a row's neighbours together. That adds
up to about four nets a cell, so we expect up to 500 nets in all. Every
other route stays as it is, and so does the power grid.

Frozen
------

The ECO configurations keep ``ports``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and ``placement`` from the database that
``make route`` rebuilds. The fill cells that give up their sites are the
only start cells removed, so they are the only exception. ``logic`` and
``netlist`` change by design.

Timing
------

The incrementer adds up to 20 gates between the result registers and
the record queue, about 2.5 ns at slow. In release 1.2 those paths hold
5.77 ns of setup slack at slow in the base and 5.65 ns in the final
revision (the routed databases, on their own extraction). We read setup and hold on the
touched endpoints before and after, on extracted parasitics, and the
stage stops if any of them misses. The ring's paths run at 40 ns.
