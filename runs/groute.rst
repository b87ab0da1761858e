============
Global route
============

``make groute`` routes the placed base globally on Metal2 to Metal5 with
capacity adjustments of 0.55 on Metal2, 0.45 on Metal3 and 0.15 on Metal4
and Metal5. Metal2 and Metal3 carry the larger ones because pin access and
the rails take most of their tracks, and a detailed route is faster when
they start less crowded. The netlist is the base of 23:13, placed as in
the placement record.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          186553        100847           54.06%             0 /  0 /  0
   Metal3          292943        165556           56.51%             0 /  0 /  0
   Metal4          377194         83808           22.22%             0 /  0 /  0
   Metal5          420869        100416           23.86%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1277559        450627           35.27%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 4355352 um
   [INFO GRT-0303] Global routing runtime = 00:00:58

There is no overflow. The congestion map (``congestion.png``, from
``make images``) shows the memories at full use, since they leave no
track below Metal5, and one hot area of 90 to 100% in the south-west of
the main region, where the named flops are the detector's. The bands
behind the record pair and the gaps between the row memories stay in the
green and yellow of the scale.

With 0.65 and 0.5 on Metal2 and Metal3, as first set, the same placement
left 9 gcells over capacity in front of the pin edges of banks 0 and 2,
and the router spent 50 extra iterations on them (4.3 min against 1 min).

Setup on global-route parasitics reads -1.508 ns (total -438 ns) against
-0.322 ns placed. The worst banks are the front end's differences and
CORDIC stages (-1.51 to -1.0 ns) and the enable of ``u_symbol_1`` at the
north-east corner (-1.45 ns), whose logic sits in the record channel.
Nothing was repaired at this stage, and the clock tree is not built.
