============
Global route
============

``make groute`` routes the placed design globally on Metal2 to Metal5 with
capacity adjustments of 0.55 on Metal2, 0.45 on Metal3 and 0.15 on Metal4
and Metal5. Metal2 and Metal3 carry the larger ones because pin access and
the rails take most of their tracks, and a later detailed route is faster
when they start less crowded. The netlists are those of 23:13, placed as
in the placement record, on the final floorplan.

Base
====

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   ---------------------------------------------------------------------------------------
   Metal1               0             0            0.00%             0 /  0 /  0
   Metal2          187093        101111           54.04%             0 /  0 /  0
   Metal3          293103        160248           54.67%             0 /  0 /  0
   Metal4          378586         87738           23.18%             0 /  0 /  0
   Metal5          420011         99051           23.58%             0 /  0 /  0
   ---------------------------------------------------------------------------------------
   Total          1278793        448148           35.04%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 4340433 um
   [INFO GRT-0303] Global routing runtime = 00:00:58

There is no overflow. The congestion map (``congestion.png``, from
``make images``) shows the memories at full use, since the router leaves
them no track below Metal5, and one hot area of 90 to 100% in the
south-west of the main region, east of S1. The bands behind the record pair and the
gaps between the row memories stay in the green and yellow of the scale.

With 0.65 and 0.5 on Metal2 and Metal3, as first set, an earlier placement
left 9 gcells over capacity in front of the pin edges of banks 0 and 2,
and the router spent 50 extra iterations on them (4.3 min against 1 min).

Setup on global-route parasitics reads -1.271 ns (total -488 ns) against
-0.210 ns placed. The worst banks are the store data, the branch
metrics, the front end's differences and the first CORDIC stages (-1.27
to -1.08 ns), and the ACS loop reads -0.393 ns. Nothing was repaired at
this stage, and the clock tree is not built.

Final revision
==============

The final revision overflows by 950 (163 on Metal2, 177 on Metal3, 530
on Metal4, 80 on Metal5) in 905 gcells, all in the west: over S1 and S0,
around the mouth of channel A and the gap beside it, and a few at the
mouth of channel B. Nine in ten of those gcells are over memories, where
the router has no capacity, so the wires are there for want of a way
around. The record is ``fulmar_mfa_iqc.rst``.
