=======================================
Global route, repair and detailed route
=======================================

``make route`` takes the clock-tree database through two stages. ``grt``
routes globally, repairs slews and setup against global-route parasitics
(by sizing only), repairs hold at both corners, routes again from scratch
for the guides, repairs antennas and places the fill. ``drt`` routes in
detail, repairs the antennas that are left with one round of diodes and
another routing pass, and writes ``final.odb`` and ``final.def``. Both
revisions were routed from the frozen RTL (commit 2283f19) in the same
outline.

Global route
============

The first attempt at repair in the global-route stage crashed in the
global router when the rebuffer chains were removed
(``grt::GlobalRouter::removeNet`` from ``remove_buffers``), and with the
whole repair inside an incremental session ``repair_timing`` stopped with
``GRT-0229``. Setup repair at this stage therefore sizes and swaps only.
The incremental reroute after it then ended over capacity
(``GRT-0116``), so the guides now come from a full route after the
repairs, which must end without overflow.

=====================================  ===============  ===============
Figure                                 fulmar_mfa       fulmar_mfa_iqc
=====================================  ===============  ===============
Usage after the repairs, all layers    32.01%           33.65%
Overflow                               0                0
Setup at the first route               -1.723 ns        -1.690 ns
Setup after sizing                     -1.172 ns        -1.297 ns
Hold buffers added                     328              113
Antenna violations, first check        177              136
Antenna rounds to reach none           4                3
Setup after the final route            -1.355 ns        -1.732 ns
Hold after the final route (fast)      -0.090 ns        -0.145 ns
=====================================  ===============  ===============

Setup on global-route parasitics reads about 1 ns worse than after the
tree on placement parasitics, and the repair recovers about half of it.
The final route from scratch and the antenna repair move it back again,
and undo part of the hold repair. These are estimates. The figures that
count are sign-off's on extracted parasitics.

Each antenna check takes about eight minutes here, and each round of the
global router's antenna repair about ten, which made this stage take 90
minutes.

Detailed route
==============

The final revision routed in 28 minutes on 8 threads, from 13,432
violations after the first pass to none after the 17th:

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 178 violations.
   [INFO DRT-0195] Start 4th optimization iteration.
       Completing 100% with 6 violations.
   ...
       Completing 100% with 0 violations.

It has 3.63 m of signal wire (Metal2 0.88 m, Metal3 1.27 m, Metal4
0.68 m, Metal5 0.79 m) and 499,000 vias. The base routed in about 31
minutes to no violations as well, with 3.44 m of wire and 470,000 vias.

Eight nets of the final revision and nine of the base still broke an
antenna ratio after routing. The round of diodes that ``drt`` then placed
found no room among the fill (``DPL-0036``), and the diodes stayed in the
database unplaced and unrouted, which the first sign-off run shows
(``runs/signoff.rst``). ``drt`` now only reports these nets, and both
revisions were routed again from the same global-route databases without
the diodes.
