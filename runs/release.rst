=======
Release
=======

Release 1.3 is commit a69bf8a, with ECO 1 (design plan, `ECO 1`) on
both revisions. Its release run was made as release 1.2's was, from a
clean clone of the commit placed beside the locked limits, with an empty
build folder: ``make signoff``, which built both revisions to GDS, made
ECO 1 on both routed databases and ran the ``signoff`` command on all
four configurations and the project's own checks, then ``make release``,
which ran the command with the release bars on the two ECO 1
configurations. The layouts ran side by side at 7 threads each, then the
two ECO layouts, and the sign-off runs two at a time.

Verdicts of release 1.3
=======================

.. code-block:: text

   SIGNOFF PASS fulmar_mfa_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS fulmar_mfa_iqc_eco1: 32 passed; not applicable: levels, faults

The plain runs of ``make signoff`` read SIGNOFF PASS on all four
configurations, the frozen ones included (31 checks each on the frozen
configurations and 32 on the ECO ones, the lock check judged and
passing). ``frozen`` applies to the ECO configurations and
passes 6 of 6 there. In every run the committed views equal the rebuilt
ones (6 of 6) and every recorded figure agrees with ``runs/signoff.csv``.

Of the project's own checks, only ``make clock-report`` on the final
revision fails, on its balanced spread at fast, in both the frozen
(0.301 ns) and the ECO (0.300 ns) databases, as listed in
``signoff/pending`` (``clock_tree_skew``).

Run times of release 1.3
========================

.. code-block:: text

   PASS  layout-fulmar_mfa  7313 s
   PASS  layout-fulmar_mfa_iqc  8342 s
   PASS  eco-tree  14 s
   PASS  eco-layout-fulmar_mfa  961 s
   PASS  eco-layout-fulmar_mfa_iqc  1007 s
   PASS  run-fulmar_mfa  1048 s
   PASS  run-fulmar_mfa_iqc  1128 s
   PASS  run-fulmar_mfa_eco1  898 s
   PASS  run-fulmar_mfa_iqc_eco1  970 s
   PASS  scan-shift-fulmar_mfa  47 s
   PASS  scan-shift-fulmar_mfa_iqc  46 s
   PASS  four-state  11 s
   PASS  model-check  18 s
   PASS  loop-latency-base  26 s
   PASS  loop-latency-iqc  27 s
   PASS  clock-report-fulmar_mfa  59 s
   FAIL  clock-report-fulmar_mfa_iqc  74 s
   PASS  routed-floorplan-fulmar_mfa  17 s
   PASS  routed-floorplan-fulmar_mfa_iqc  15 s
   PASS  scan-shift-fulmar_mfa_eco1  46 s
   PASS  scan-shift-fulmar_mfa_iqc_eco1  43 s
   PASS  four-state-eco1  10 s
   PASS  loop-latency-eco1  59 s
   PASS  eco-ring-unit  27 s
   PASS  eco-bench-frozen  44 s
   PASS  clock-report-fulmar_mfa_eco1  57 s
   FAIL  clock-report-fulmar_mfa_iqc_eco1  63 s
   PASS  routed-floorplan-fulmar_mfa_eco1  14 s
   PASS  routed-floorplan-fulmar_mfa_iqc_eco1  14 s
   make signoff 12,179 s in all, make release 909 s

Figures of release 1.3
======================

=============================  ===================  ===================
Figure                         Base, ECO 1          Final revision, ECO 1
=============================  ===================  ===================
Setup at slow                  +0.111 ns            +0.041 ns
Hold at fast                   +0.055 ns            +0.056 ns
Shift mode, setup at slow      +3.739 ns            +3.768 ns
Cells added, moved             93, 0                95, 0
Nets routed again              243                  239
Burst period                   1,062 cycles         1,064 cycles
Cell area, routed              993,281 um2          1,079,717 um2
Power in the workload          79.25 mW             85.90 mW
Static IR drop, worst rail     0.118%               0.122%
Balanced clock spread, slow    0.269 ns             0.297 ns
Balanced clock spread, fast    0.198 ns             0.300 ns (open)
=============================  ===================  ===================

The shift-mode row is the worst setup check in that mode, the recovery of
the ring registers from ``ring_rst_n``. The clock rows are from
``make clock-report``. The frozen configurations read +0.111 and
+0.041 ns of setup, +0.055 and +0.055 ns of hold, as build M's base and
build L's final revision.

Against the builds before it
============================

Every stage database of both frozen layouts is byte for byte build M's
base and build L's final revision, and the ECO databases, their GDS and
their hand-off checksum lists are byte for byte build V's
(``runs/eco1.rst``). So the recorded flow builds them in one pass.

Checksums of release 1.3
========================

The ECO 1 views, as ``make eco-layout`` writes them under
``build/DESIGN_eco1/handoff/``. The frozen views equal release 1.2's on
the final revision and build M's on the base.

Base (``fulmar_mfa``, ECO 1):

.. code-block:: text

   7430059701130d5a0b9c7f8c6bdc798fb740ce282dfd9dab3dd795aa21733f4b  fulmar_mfa.gds
   74643a48c3656fa6f318ba1096a7129bd4afc15f2e24333d55073feb999fa37c  fulmar_mfa.v
   1a0076a09db1789548289401a85f16a38a97aeab139c88a938077774e3546c10  fulmar_mfa.pg.v
   fa7e6d0258b6d9ad3f676942d1246f8ab2513a75c8414b5d1289c9aa54951965  fulmar_mfa.lef
   71483fbc95d9601964ba93156c4ccfdea0cc62d469e3ef967977cc54708c70b4  fulmar_mfa_slow_1p08V_125C.spef
   39ddc6435e0af9a6cd691ad90eac1834bd485264898e680b0de70075c4057065  fulmar_mfa_typ_1p20V_25C.spef
   8cf6b04876e8fbf2b8e839b9f4f4680c2ab47f7841dde0273d47b0515d51cc8c  fulmar_mfa_fast_1p32V_m40C.spef
   250595674d471b8864ec3c6c0d71efb55071cd5a41565451a161c07d1ea2c43c  fulmar_mfa_slow_1p08V_125C.lib
   684c6193e66a8a16e617eca575c4ba74080b2b5ca7115ed182797bbca3845c86  fulmar_mfa_typ_1p20V_25C.lib
   b1d91b96b13e6d5a5fe7c994745ad5cdde39c60516daba73f2e063755f7f1533  fulmar_mfa_fast_1p32V_m40C.lib
   2f2d5ec5f72b438230a54a0fa804f752b4e52f8dd46c2500a92b36dd3194e653  fulmar_mfa_func.sdc
   f5415258195381ade18f6d3d3e857a52cb45b059563abf576e4a41e57e062ae7  fulmar_mfa_shift.sdc

Final revision (``fulmar_mfa_iqc``, ECO 1):

.. code-block:: text

   9d0ae11a3018e65e86ff8ef39f42c9f0149516c892cc0371cfacf899df7f0514  fulmar_mfa_iqc.gds
   d666be0e09739b992db351575444384aa8d321d6ca468dd2d39b3ae86b6ec034  fulmar_mfa_iqc.v
   d178afbcc8226aef9ac83f0ce1dca2ddd9867786dccaf9e3977c463f5be97366  fulmar_mfa_iqc.pg.v
   86131962d734defa6853fa852be92a4fdd610e123d2ec031f2bf93a4c70c8933  fulmar_mfa_iqc.lef
   b3df6739c34c6c915075ba4fcd5b9e54f2934226682678d736b06c15166ad49c  fulmar_mfa_iqc_slow_1p08V_125C.spef
   f85c8c024d9f946eaa2fe8aae17dea3b9a625a9ee6537ac8e41ad6d3e3f2f9a3  fulmar_mfa_iqc_typ_1p20V_25C.spef
   2fbf3278c95a7ea6759102585471d0bc963cefd0f4da7f18fc75ffc83217ddc1  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   cc456556bdf84aaf0016521ca7c1f15f748156bb6f8af38db0ea2465f0442c5f  fulmar_mfa_iqc_slow_1p08V_125C.lib
   8c26f1b9e531326cd364b6d48ed43479d56cf0c2fa9cc45990bac5cd921637a1  fulmar_mfa_iqc_typ_1p20V_25C.lib
   c515051f638ed518717547022fd83dc60f04761d65e7f861f9bbcafc9db9dd17  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   7b46a091b8cb245f4071ae8238a695b10d657007c073da465ed259a3fbfb878d  fulmar_mfa_iqc_func.sdc
   142670d75a081b90f0751e7e5f7a95f7f868574ea78fa39a3588ed7165098912  fulmar_mfa_iqc_shift.sdc

Release 1.2
===========

Release 1.2 is commit 650301d. The release run was made as release
1.1's was: from a clean clone of the commit, placed beside the locked
limits so that sign-off's lock check was judged, with an empty build
folder, ``make signoff``, which rebuilt both revisions to GDS and ran the
``signoff`` command and the project's own checks, then ``make release``,
which ran the command with the release bars on both revisions. Both
layouts ran side by side at 7 threads each, and so did both sign-off runs
and both release runs.

Verdicts of release 1.2
=======================

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fulmar_mfa_iqc: 31 passed; not applicable: frozen, levels, faults

These are the lines of ``make release``; the plain runs of ``make
signoff`` read the same. Both revisions pass the release bars and are
signed off by the command. The lock check applies and passes in every
run: the project's locked limits equal the locked copies beside the
clone. ``frozen``, ``levels`` and ``faults`` are the checks that sign-
off itself finds not applicable, as in every run of this design. In both
release runs the committed views equal the rebuilt ones (6 of 6) and
every recorded figure agrees with ``runs/signoff.csv`` (17 of 17).

Of the project's own checks that ``make signoff`` runs, only
``make clock-report`` on the final revision fails, on one item by 1 ps:
its balanced registers spread 0.301 ns at the fast corner against the
plan's 0.30 ns, as listed in ``signoff/pending`` (``clock_tree_skew``).
The base passes every item of the report. Both reports equal build L's
line for line.

Run times of release 1.2
========================

.. code-block:: text

   PASS  layout-fulmar_mfa  5424 s
   PASS  layout-fulmar_mfa_iqc  6239 s
   PASS  run-fulmar_mfa  702 s
   PASS  run-fulmar_mfa_iqc  750 s
   PASS  scan-shift-fulmar_mfa  31 s
   PASS  scan-shift-fulmar_mfa_iqc  33 s
   PASS  four-state  9 s
   PASS  model-check  17 s
   PASS  loop-latency-base  21 s
   PASS  loop-latency-iqc  21 s
   PASS  clock-report-fulmar_mfa  49 s
   FAIL  clock-report-fulmar_mfa_iqc  59 s
   PASS  routed-floorplan-fulmar_mfa  12 s
   PASS  routed-floorplan-fulmar_mfa_iqc  15 s
   make signoff 7,256 s in all, make release 777 s

In the first 25 minutes of the layouts, two one-thread timing sessions
and the view checks of build L (two threads) ran beside them at a lower
scheduling priority. The flow's results do not depend on the load, only
on its thread count.

Figures of release 1.2
======================

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Setup at slow                  +0.089 ns            +0.041 ns
Hold at fast                   +0.055 ns            +0.055 ns
Shift mode, setup at slow      +3.739 ns            +3.785 ns
Burst period                   1,062 cycles         1,064 cycles
Cells, flat synthesis          52,188               56,095
Cell area, routed              992,092 um2          1,078,480 um2
Power in the workload          79.2 mW              85.9 mW
Static IR drop, VDD and VSS    0.110%, 0.118%       0.090%, 0.122%
Excepted endpoints             3,316 (18 commands)  3,842 (18 commands)
Balanced clock spread, slow    0.271 ns             0.297 ns
Largest register insertion     2.115 ns             2.343 ns
=============================  ===================  ===================

The shift-mode row is the worst setup check in that mode, the recovery of
the ring registers from ``ring_rst_n``. The two clock rows are from
``make clock-report``, at slow.

Against build L
===============

Every stage database of both layouts (tree, global route, detailed
route, both ECO passes) is byte for byte build L's (closure record,
fifth round), and so are the GDS, the hand-off's checksum lists and the
clock reports; synthesis, floorplan and placement are also build J's and
release 1.1's. Build L was built stage by stage over the commits of
closure round 5, so this run is the first to build the round's flow in
one pass from a clean clone, and it confirms that the recorded flow
gives build L. ``make check-views`` and ``make check-abstract`` passed on
build L's databases (every port of the three timing models within 5 ps
of the routed block, and the abstract routed clean in a test top), which
the release run's equal byte for byte.

Checksums of release 1.2
========================

The GDS, netlists and parasitics are not committed. ``make route gds
handoff`` rebuilds them, and ``sha256sum -c SHA256SUMS`` in
``build/DESIGN/handoff/``, run against a copy of the list below, compares
a rebuilt copy with the release run's. The abstracts equal release 1.1's.

Base (``fulmar_mfa``):

.. code-block:: text

   8f5437d8e9c9f144bbab3ac4429688b7eae4fcc2e51fdf17af25ea0e6967a591  fulmar_mfa.gds
   3aa2a3c8d6818799fa5149cb017c24bff12448f34b854add67192cc631907faf  fulmar_mfa.v
   6aa35d5c32f494948f79fb35d42fb0b9e53922cf577f6d1a74391ec8075d3b76  fulmar_mfa.pg.v
   d71603e3e21ed86ecb6a63384bfc00367970ef42d6c0d38c9e5a63db9980f10a  fulmar_mfa.lef
   05dd2924283b72a07aa4050b37669077c6075aebcd6e82c26a0a58b1a2a51a56  fulmar_mfa_slow_1p08V_125C.spef
   7242d7a15cb29618d803a55c857a5900ac2772ac522ad9eaf3e215842957b4f3  fulmar_mfa_typ_1p20V_25C.spef
   b26de72bc6572570464fbe3f73eb854157f9abd4597c5f9f78314c7344e1520e  fulmar_mfa_fast_1p32V_m40C.spef
   c6cac7a66057c2d0ef568153a6b55acee7c021d85dcdde7598b0a8ad1dc1c327  fulmar_mfa_slow_1p08V_125C.lib
   b459118718ce3e1096006e25aae5c234b2cbc0c0a91037598876d415d6bc3494  fulmar_mfa_typ_1p20V_25C.lib
   79fa8923016d47400c25f1b74e7535707ea8d8f85e56ba99cf7719f7cc939230  fulmar_mfa_fast_1p32V_m40C.lib
   64552b0bf3a0cbe01c23ac3bd8d64045b3adb8d323fe55e38f8f7a712f3a4a83  fulmar_mfa_func.sdc
   c3cca49fc7e12d93a36d7b03fb7cb280d38e9c8b9c1fcdd15852055b46bd50bf  fulmar_mfa_shift.sdc

Final revision (``fulmar_mfa_iqc``):

.. code-block:: text

   59ae86bd2004b13bd3c545d7583af039343fda2cfb8503adc8bc845ad7d9813b  fulmar_mfa_iqc.gds
   99bd2d887b9acae1cfd2e6c6670eccc8f026f10942dc4167092d23a33764dd05  fulmar_mfa_iqc.v
   6cc6c94adabdaaa49ef1a66e0ff9e9aab14875b0d88e30deabec488476a1364c  fulmar_mfa_iqc.pg.v
   bc41140c14b4f90cb1802b22b8b4eb1ccdccd2a4b8603f03dd62053ab764c10d  fulmar_mfa_iqc.lef
   f4255d5ede0d846f90617db325f2f2fc5c7a530b1e2395efd4c737d629b80520  fulmar_mfa_iqc_slow_1p08V_125C.spef
   151b5ec94f9a55c7424e1de2cb8b7a8ffdab7c192bdee5124e42abf014a55549  fulmar_mfa_iqc_typ_1p20V_25C.spef
   0939974ed1735626c91e3573b5b81ed544e83328924ce4a61ae9d314c35f37dc  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   6822379ba2cff18466fdfeef38f3ab0cc7d7c8fe49229dad36071747882064a3  fulmar_mfa_iqc_slow_1p08V_125C.lib
   7fd7a520ed7ddf523be7c70d56cbd8e13ff2e8a7b1a34650eeb7c58791ff23ee  fulmar_mfa_iqc_typ_1p20V_25C.lib
   eaca96ed437a996b3cc41baabb252680f18c45467ead563f14aa0e3aa7df672c  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   6f0d1f853b2c8dee48e08fb934563886b92c7828150f09485319648906325c9d  fulmar_mfa_iqc_func.sdc
   fe79a8e9961c126fa7cac7465d9ec412ade3d1d53db96291df8bdf5498807143  fulmar_mfa_iqc_shift.sdc

Release 1.1
===========

Release 1.1 is commit 8229b73. The release run was made from a clean
clone of it, placed beside the locked limits so that sign-off's lock check
was judged, with an empty build folder: ``make signoff``, which rebuilt
both revisions to GDS and ran the ``signoff`` command and the project's
own checks, then ``make release``, which ran the command with the release
bars on both revisions. Both layouts ran side by side at 7 threads each,
and so did both sign-off runs and both release runs.

Verdicts of release 1.1
-----------------------

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fulmar_mfa_iqc: 31 passed; not applicable: frozen, levels, faults

These are the lines of ``make release``; the plain runs of
``make signoff`` read the same. Both revisions pass the release bars and
are signed off by the command. The lock check applies and passes in every
run: the project's locked limits equal the locked copies beside the
clone. ``frozen``, ``levels`` and ``faults`` are the checks that sign-off
itself finds not applicable, as in every run of this design. In both release runs the committed views equal the
rebuilt ones (6 of 6) and every recorded figure agrees with
``runs/signoff.csv`` (17 of 17).

Of the project's own checks that ``make signoff`` runs, only
``make clock-report`` fails, on both revisions, with build J's figures to
the picosecond (balanced registers 0.541 and 0.447 ns at slow against
0.30 ns, largest insertion 2.843 and 3.037 ns against 2.5 ns), as listed
in ``signoff/pending`` (``clock_tree_skew``).

Run times of release 1.1
------------------------

.. code-block:: text

   PASS  layout-fulmar_mfa  7488 s
   PASS  layout-fulmar_mfa_iqc  7987 s
   PASS  run-fulmar_mfa  1335 s
   PASS  run-fulmar_mfa_iqc  1396 s
   PASS  scan-shift-fulmar_mfa  63 s
   PASS  scan-shift-fulmar_mfa_iqc  66 s
   PASS  four-state  20 s
   PASS  model-check  21 s
   PASS  loop-latency-base  43 s
   PASS  loop-latency-iqc  44 s
   FAIL  clock-report-fulmar_mfa  101 s
   FAIL  clock-report-fulmar_mfa_iqc  104 s
   PASS  routed-floorplan-fulmar_mfa  26 s
   PASS  routed-floorplan-fulmar_mfa_iqc  16 s
   make signoff 10,032 s in all, make release 1,648 s

From the detailed route on, a build of the clock-tree change (closure
round 4) ran beside the release run at the lowest scheduling priority,
which is why the layouts took longer than build J's 6,357 and 6,569 s.
The flow's results do not depend on the load, only on its thread count.

Figures of release 1.1
----------------------

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Setup at slow                  +0.098 ns            +0.073 ns
Hold at fast                   +0.059 ns            +0.075 ns
Shift mode, setup at slow      +3.778 ns            +3.705 ns
Burst period                   1,062 cycles         1,064 cycles
Cells, flat synthesis          52,188               56,095
Cell area, routed              994,574 um2          1,072,002 um2
Power in the workload          80.1 mW              83.9 mW
Static IR drop                 0.106%               0.230%
Excepted endpoints             3,316 (18 commands)  3,842 (18 commands)
=============================  ===================  ===================

The shift-mode row is the worst setup check in that mode, the recovery of
the ring registers from ``ring_rst_n``.

Against build J
---------------

Every stage of both layouts (placement, tree, global route, detailed
route, both ECO passes) gave build J's slack and TNS to the last digit of
the flow's reports, and both routed databases (``final.odb``) are byte
for byte build J's. The netlists, abstracts, timing models and
constraints of the hand-off are byte for byte build J's, and so are the
clock report's figures. No difference was left to trace.

Repeatable GDS and SPEF
-----------------------

Since commit b0cae39 the GDS is streamed without time stamps and each
SPEF carries a fixed ``*DATE`` line (integration notes, section on
views). Before the run, the GDS and the three SPEF of build J's routed
base were each written twice, in two folders of their own, from the same
database: the two copies have the same checksums, and the GDS equals
build J's earlier stream by KLayout's layout comparison (the bytes
differ, since that stream had time stamps and another cell order). After
the run the GDS and SPEF of the release's final revision were written a
second time from its routed database and have the checksums of the
release's own. The release's base GDS and SPEF have the checksums of the
two writes from build J's database, which is byte for byte the same. The
list below therefore confirms a rebuild with ``sha256sum -c SHA256SUMS``.

Checksums of release 1.1
------------------------

The GDS, netlists and parasitics are not committed. ``make route gds
handoff`` rebuilds them, and ``sha256sum -c SHA256SUMS`` in
``build/DESIGN/handoff/``, run against a copy of the list below, compares
a rebuilt copy with the release run's.

Base (``fulmar_mfa``):

.. code-block:: text

   8c1ac22a8c36192be5c2d5f9d965dc32cc29e6b7385668d21270124cdb2202bd  fulmar_mfa.gds
   9526d4a8ae80e26fe71ca3208edf4fb895e04d1dd6f19c30ad293c4fc4309fec  fulmar_mfa.v
   6f964b363a4be4d631ef834c6175be6ebcba099a4e87dbfa7e74e38c5908fbf3  fulmar_mfa.pg.v
   d71603e3e21ed86ecb6a63384bfc00367970ef42d6c0d38c9e5a63db9980f10a  fulmar_mfa.lef
   717af448139598fa0673486e6074260a15b18c1e12f3dc094e3409ea374d142f  fulmar_mfa_slow_1p08V_125C.spef
   a7ef86979beee4cd8e55e991ca6fcc3eff76e54b1779d5be836ef1abe514ab18  fulmar_mfa_typ_1p20V_25C.spef
   546bbaee464f7843cf1b5ee076a2adabb6e8a6cb9872ea67a9aa486e4772279e  fulmar_mfa_fast_1p32V_m40C.spef
   b0f21799011cabdbb113709d5f7cc185e048146a886ddc52e1a453bb7018fb75  fulmar_mfa_slow_1p08V_125C.lib
   1a7e58d8b42591cf27f6473273642ecd0d1389fc2fc973adf171693b4bfd355e  fulmar_mfa_typ_1p20V_25C.lib
   36f2e5cd77abaebd9a92e5c6b39faf0c4debd10de6cdf3ab0203398a6b01c11d  fulmar_mfa_fast_1p32V_m40C.lib
   6fe7b68b786fa34c9565b283fbb64f93b0cffebf60e400a123530ec96fac8b15  fulmar_mfa_func.sdc
   ac53d6f81996058a4e754eeebcaf4e24a8354aa6c4e0671245f8dfe8c74ad7a5  fulmar_mfa_shift.sdc

Final revision (``fulmar_mfa_iqc``):

.. code-block:: text

   7391477a943a536a8b51f8e903aa43f4edba13f3c6717e353ee5073642fcb02f  fulmar_mfa_iqc.gds
   849e3085990f1fb4baa71050dbd428a0d88a7bf3318590f54d25348ed0543a60  fulmar_mfa_iqc.v
   156e8e942bca1aa856d6233fa4525627617c01e27010dd88e20db510f58d716b  fulmar_mfa_iqc.pg.v
   bc41140c14b4f90cb1802b22b8b4eb1ccdccd2a4b8603f03dd62053ab764c10d  fulmar_mfa_iqc.lef
   6e8d06370ad1ef53ef5fab0d141af901eb89c541eef50df8b4dfd4be25cc295e  fulmar_mfa_iqc_slow_1p08V_125C.spef
   9fa3a50a3251d45c48575d57032d1da62dbe234953a130da49bfdf062d6a9f41  fulmar_mfa_iqc_typ_1p20V_25C.spef
   4e1c060178e4bdea62dcc26d913cf219d7f346871c56b73647bdbf905479d3df  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   bbd90e781d28a1c1517c2960d45fe8b7ad4d4d3914b3e165eaf46da64390099d  fulmar_mfa_iqc_slow_1p08V_125C.lib
   487142f60a9d49e7b7e7e97ca13be88fd72f27da6bbc6c4ea15a9a642701dbb8  fulmar_mfa_iqc_typ_1p20V_25C.lib
   b2919813868e2cbf2fb9e23864610bfe4fa5f34896b362b90c916074198444b8  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   e912ece7c54eac3d3a70d59a86c2c234f334819d73e755980f54803922a58138  fulmar_mfa_iqc_func.sdc
   f0fe8f27b2adf3eca3467578329d8d6f8394e0107ff71cc2e1a84be93f7615a4  fulmar_mfa_iqc_shift.sdc

Release 1.0
===========

Release 1.0 is commit 7df681d. The release run was made from a clean
clone of it with an empty build folder: ``make signoff``, which rebuilt
both revisions to GDS and ran the ``signoff`` command and the project's
own checks, then ``make release``, which ran the command with the release
bars on both revisions. Both layouts ran side by side at 7 threads each,
and so did both sign-off runs and both release runs.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF FAIL fulmar_mfa_iqc (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, levels, faults

The base passes the release bars: it is signed off. The final revision
fails them on setup at slow, -0.014 ns on one endpoint (the ACS recursion
from ``u_mfa.u_detector.branch_metric[428]`` into ``phase[191]``), which
the release bars do not accept as open. It is not signed off. Every other
check of both passes, and in both runs the committed views equal the
rebuilt ones (6 of 6) and every recorded figure agrees with
``runs/signoff.csv`` (17 of 17). The plain sign-off runs of
``make signoff`` read SIGNOFF PASS on the base and SIGNOFF OPEN on the
final revision, with setup as its pending row.

Run times
---------

.. code-block:: text

   PASS  layout-fulmar_mfa  5733 s
   PASS  layout-fulmar_mfa_iqc  5752 s
   PASS  run-fulmar_mfa  1030 s
   PASS  run-fulmar_mfa_iqc  1090 s
   PASS  scan-shift-fulmar_mfa  53 s
   PASS  scan-shift-fulmar_mfa_iqc  57 s
   PASS  four-state  16 s
   PASS  model-check  24 s
   PASS  loop-latency-base  35 s
   PASS  loop-latency-iqc  47 s
   FAIL  clock-report-fulmar_mfa  98 s
   FAIL  clock-report-fulmar_mfa_iqc  108 s
   PASS  routed-floorplan-fulmar_mfa  24 s
   PASS  routed-floorplan-fulmar_mfa_iqc  29 s
   make signoff 7,333 s in all, make release 1,371 s

The own checks that ``make signoff`` runs are in the same list.
``make clock-report`` fails on both revisions, as listed in
``signoff/pending`` (``clock_tree_skew``).

Figures
-------

=============================  ===================  ===================
Figure                         Base                 Final revision
=============================  ===================  ===================
Setup at slow                  +0.053 ns            -0.014 ns (1 end)
Hold at fast                   +0.083 ns            +0.083 ns
Burst period                   1,062 cycles         1,064 cycles
Cells, flat synthesis          52,188               56,095
Cell area, routed              993,880 um2          1,071,080 um2
Power in the workload          79.7 mW              83.4 mW
Excepted endpoints             3,316 (18 commands)  3,842 (18 commands)
=============================  ===================  ===================

Every stage of both layouts gave the slack of build I (``runs/closure.rst``)
to the last digit of the flow's reports. The netlists, abstracts, timing
models and constraints of the hand-off are byte for byte those of build I.
The GDS and the SPEF are not: each SPEF differs from build I's in its
``*DATE`` line alone, and each GDS in 2,448 bytes within its first 2.4 MB,
where the stream writes its time stamps. The GDS difference was not
traced further.

Checksums
---------

The GDS, netlists and parasitics are not committed. ``make route gds
handoff`` rebuilds them, and ``sha256sum -c SHA256SUMS`` in
``build/DESIGN/handoff/`` compares a rebuilt copy with these lists of the
release run.

Base (``fulmar_mfa``):

.. code-block:: text

   b8dab393d16e70329e22e960b5ec54761d49b528dee0accb16d530e606d89ce5  fulmar_mfa.gds
   85e80786556774bbd6bd1c59d63671f6e4e63f2e8d1456c32c6f8a3cd1322277  fulmar_mfa.v
   8c16ada6858ef1c86cd317c8102e6189fce4cadf1a3ae1271f1e949347a86989  fulmar_mfa.pg.v
   d71603e3e21ed86ecb6a63384bfc00367970ef42d6c0d38c9e5a63db9980f10a  fulmar_mfa.lef
   b73734e15f8d7a6a8372e0c7554061ec71d724af1cdd2c00f23d0bc04defec6e  fulmar_mfa_slow_1p08V_125C.spef
   d85e228a05595b52bae02d3e51df735f01bd482f8b5979af81040247aa5a3783  fulmar_mfa_typ_1p20V_25C.spef
   979d9e83edb3a876bbef0f895a1eeea4349e15c0bea5d3dde975d428e453eaa3  fulmar_mfa_fast_1p32V_m40C.spef
   50cab67d9f1716f5de1f40def93c985f27487a56028642b142f878231da0c8d9  fulmar_mfa_slow_1p08V_125C.lib
   1d9dc3d8afcb51f94a128dc72ffdc50e991ebcfd66c3bdf15248ddb0a78f1f78  fulmar_mfa_typ_1p20V_25C.lib
   7443908d25f2088f8bf7b2156cfdef12ecdd176c40a0f3ce5053da69248c2e7a  fulmar_mfa_fast_1p32V_m40C.lib
   df292c6c7ea8c80f8f5d99e2653fdb38f71067924d60dceea4fdef4310f6144a  fulmar_mfa_func.sdc
   a078904decabd336cdb7329c9e0f3d6d567af6b388643cd588f61c218cc296e8  fulmar_mfa_shift.sdc

Final revision (``fulmar_mfa_iqc``):

.. code-block:: text

   14cfe82eab4df66942c2732fcbfefe021123b91d6864526e681244d976195740  fulmar_mfa_iqc.gds
   7a5938160643761d3d47ac72cb8f1f7bb42f6fee176a34f480fd1d8be88895cd  fulmar_mfa_iqc.v
   3ce2838c59554e2bcc113a61828c3ad5281027b7445c6ab24d0a3fabd28d9478  fulmar_mfa_iqc.pg.v
   bc41140c14b4f90cb1802b22b8b4eb1ccdccd2a4b8603f03dd62053ab764c10d  fulmar_mfa_iqc.lef
   9ed5e07757004110f91d4eafe509c0a0fa0900d859603862eee02bfd48e8c1ee  fulmar_mfa_iqc_slow_1p08V_125C.spef
   0ff68946dda9cde521b8e808d2aa72863b3f57c141d53314dbb715e7c5625471  fulmar_mfa_iqc_typ_1p20V_25C.spef
   14899932a7788b139d9026a89ea4f103db30fcbf23be739243217468c5a725dc  fulmar_mfa_iqc_fast_1p32V_m40C.spef
   4614fc2d788ad3e97a9b1c75834493b1e58966743c4acd25be8b53216a4dd045  fulmar_mfa_iqc_slow_1p08V_125C.lib
   452c6399265477d849d51d74b2be7d7d07785f3076f1e57716628ff4341b6d57  fulmar_mfa_iqc_typ_1p20V_25C.lib
   61561891aa8cb0daf1db17bdd1ce7537ceaea1d669e3e9f70286e7221b2aa48f  fulmar_mfa_iqc_fast_1p32V_m40C.lib
   e0d7c41eecac5ae01f2137dac0c52ce67d33d6ef047d566017a68c7e3eed1454  fulmar_mfa_iqc_func.sdc
   e41281f4a8b8d84454d5436a546209dadbb28ea35cd8acfc773f423b6ea23f26  fulmar_mfa_iqc_shift.sdc

Release bars on build J
-----------------------

Closure round 3, build J, was built by ``make signoff`` on a clean clone
of 191a138 (``runs/closure.rst``). ``make release`` was then run on its
databases from the main checkout at 7ed05d1, whose flow differs from
191a138 only in a comment of the tree stage's script, with build J's
views committed:

.. code-block:: text

   SIGNOFF PASS fulmar_mfa: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS fulmar_mfa_iqc: 31 passed; not applicable: frozen, levels, faults

Both revisions pass the release bars on these databases. This is not a
release run in the sense above, since the clone that built the databases
is not the checkout that ran the bars, and no release had been named
from build J then; release 1.1 above is its release run.
