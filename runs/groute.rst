============
Global route
============

``make groute`` routes the placed design globally on Metal2 to Metal5 with
capacity adjustments of 0.55 on Metal2, 0.45 on Metal3 and 0.15 on Metal4
and Metal5. Metal2 and Metal3 carry the larger ones because pin access and
the rails take most of their tracks, and a later detailed route is faster
when they start less crowded. The netlists are those of 23:13, placed as
in the placement record, in the final outline.

.. code-block:: text

   fulmar_mfa
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          198435        102595           51.70%             0 /  0 /  0
   Metal3          311514        161180           51.74%             0 /  0 /  0
   Metal4          401556         82918           20.65%             0 /  0 /  0
   Metal5          446856         93800           20.99%             0 /  0 /  0
   Total          1358361        440493           32.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4280544 um
   [INFO GRT-0303] Global routing runtime = 00:00:50

   fulmar_mfa_iqc
   Metal2          198435        107123           53.98%             0 /  0 /  0
   Metal3          311514        172899           55.50%             0 /  0 /  0
   Metal4          401556         89836           22.37%             0 /  0 /  0
   Metal5          446856        112573           25.19%             0 /  0 /  0
   Total          1358361        482431           35.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4668472 um
   [INFO GRT-0303] Global routing runtime = 00:01:00

Neither revision overflows. The congestion maps (``congestion.png`` for
the base and ``congestion_iqc.png``, from ``make images``) show the
memories at full use, since the router leaves them no track below
Metal5, and the hottest area, 90 to 100%, in the south-west of the main
region east of S1, larger in the final revision. The bands behind the
record pair and the gaps between the row memories stay in the green and
yellow of the scale.

=====================================================  ========  ==============  ========
Floorplan and settings                                 Netlist   Revision        Overflow
=====================================================  ========  ==============  ========
Earlier outline, adjustments 0.65 and 0.5              23:13     base            9
Earlier outline, adjustments 0.55 and 0.45             23:13     base            0
Earlier outline, 80 um sample channels                 23:13     final           950
Final outline (920,000 um2 estimate)                   23:13     base and final  0
=====================================================  ========  ==============  ========

With 0.65 and 0.5 the router also spent 50 extra iterations on the nine
gcells (4.3 min against 1 min). On the earlier outline the final
revision's overflow sat over S1 and S0 and at the mouths of channels A
and B. Nine in ten of those gcells were over memories, where the router
has no capacity, so the wires were there for want of a way around.

Setup on global-route parasitics reads -1.281 ns for the base (total
-415 ns) and -1.863 ns for the final revision (total -521 ns), against
-0.283 and -0.208 ns placed. The worst banks are the front end's
differences, the store data and the first CORDIC stages in the base
(-1.28 to -1.06 ns), and the correction's carry-save rows in the final
revision (-1.86 ns). The ACS loop reads -0.50 and -1.27 ns. Nothing was
repaired at this stage, and the clock tree is not built.
