======================
GDS and hand-off views
======================

``make gds`` streams the routed block to ``build/<design>/final.gds``, and
``make handoff`` writes the views the chip needs into
``build/<design>/handoff/``. Both read ``final.odb`` and nothing else of
the flow, so they rerun only when the routed database, the kit settings,
the constraints or their own scripts change.

Stream-out
==========

``flow/gds.tcl`` writes a DEF from ``final.odb`` and calls KLayout in
batch (``klayout -zz``) on ``flow/gds.py``. The script loads the
platform's ``sg13g2.lyt`` and ``sg13g2.map``, saves a copy of the
technology in ``build/<design>/gds/`` that lists the tech, cell and four
memory LEFs by absolute path, and hands it to ``merge_gds`` of the flow's
``def2stream.py``. That replaces every LEF abstract by the cell of the
kit's standard-cell GDS or of the memory's own GDS.

The copy is needed because KLayout resolves relative LEF paths from the
DEF's folder. With relative paths the routing vias of the tech LEF
(``Via1_XX`` and the like) are dropped with one warning each, while the
power grid's generated vias, which the DEF defines itself, still come
out. A Via1 count alone therefore does not show the loss.

.. code-block:: text

   Warning: Invalid via name: Via2_YX (line=117976, cell=, file=fulmar_mfa.def)
   Warning: Invalid via name: Via1_XX (line=117976, cell=, file=fulmar_mfa.def)

Pin shapes land on datatype 2 and pin names on datatype 25 of each metal,
which is where the kit's LVS and DRC decks read them (``labels(8, 25)``
and ``get_polygons(8, 2)`` for Metal1). No label is moved. Datatype 20
is the mask layer in those decks, not text.

The stream is written only if every check below passes. Otherwise the
script stops with ``[ERROR]`` lines and leaves no ``final.gds``.

===============================  ==============================================
Check                            Fails when
===============================  ==============================================
Merge                            a LEF cell has no GDS cell (the memories'
                                 own empty ``BITKIT`` cells excepted)
Top cell                         the only top cell is not named as the design
Placement                        a master is placed a different number of
                                 times than in the DEF
Memories                         a memory cell has no child cells or no metal
Empty cells                      any cell is empty
Routing vias                     a via named in the DEF's routing has no cut
                                 shapes in the stream, or there is no Via1
                                 outside the cells
Pin text                         a DEF pin has no text on datatype 25
===============================  ==============================================

Hand-off views
==============

======================================  ==========================================  =========================
File                                    Contents                                    Session
======================================  ==========================================  =========================
``<design>.v``                          netlist without supplies, for simulation    ``flow/handoff.tcl``
                                        and timing at the top
``<design>.pg.v``                       netlist with ``VDD`` and ``VSS``, for LVS   ``flow/handoff.tcl``
                                        and power-aware checks
``<design>.lef``                        abstract, every used layer obstructed       ``flow/handoff.tcl``
                                        over the outline
``<design>_<corner>.spef``              extracted parasitics, one file per corner   ``flow/handoff.tcl``
``<design>_<corner>.lib``               timing model, propagated clocks             ``flow/timing_model.tcl``,
                                                                                    one per corner
``<design>_func.sdc``,                  constraints as applied (``write_sdc``)      ``flow/handoff_sdc.tcl``,
``<design>_shift.sdc``                                                              one per mode
======================================  ==========================================  =========================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The memories have no -40 C view, so the fast
session reads their ``fast_1p32V_m55C`` Liberty.

The kit's extraction rules (``IHP_rcx_patterns.rules``) hold one density
model, a single nominal corner with no worst or best RC. We extract once
with them and give that SPEF to all three corners. The wires are
therefore not slower at the slow corner nor faster at the fast one, which
the chip should allow for in its margins until a worst and best rule set
exists.

Each timing model is written in a session with only its own corner
loaded. With the slow and fast corners in one session,
``write_timing_model -scene fast`` gave ``rec_data[0]`` of the routed
final revision a clock-to-output of 3.54 ns, the slow corner's value,
against 1.58 ns from a session of its own. A fast model of that kind
hides hold misses at the top. Every session reads the corner's SPEF, sets
``::clock_tree_built`` before ``constraints/func.sdc`` so the clocks are
propagated, and stops if a net with loads has no parasitics or has a load
that the extracted network does not reach. Drivers with no load stay
unannotated and are counted apart.

The SDC files come from ``write_sdc`` after reading the source
constraints at the slow corner with the tree propagated. The source files
take their port budgets from clock-arrival procedures outside the
repository, which find the register nearest the clock's mean arrival. The written files carry
that register as ``-reference_pin`` and need nothing else. Read back on
the development database, the functional file gave the same four
endpoint slacks as the source.

Each session checks what it wrote (a module line, the supply ports, the
``MACRO`` line, at least one ``*D_NET``, one clock-to-output arc for every
output) and exits non-zero on any error or missing input.

Routed databases
================

``make gds handoff`` passes on the base's ``final.odb`` of 08:21 in
``build/fulmar_mfa/``. The stream takes 16 s and the views 123 s. The
final revision was run on a copy of its ``final.odb`` of 07:32 in
``build/handoff-dev/``, and there the timing models stop (see below).

=====================================  ==============  ==============
Stream                                 fulmar_mfa      fulmar_mfa_iqc
=====================================  ==============  ==============
``final.gds``                          76,951,976 B    82,144,298 B
Cells                                  409             407
Instances in the top cell (with vias)  671,064         705,598
Memories merged                        12 of 12        12 of 12
Pin texts on datatype 25               180 of 180      180 of 180
Via1 cuts outside the cells            258,541         274,487
Via2                                   232,798         247,642
Via3                                   57,773          58,986
Via4                                   190,554         192,275
TopVia1                                17,358          17,358
Time of ``make gds``                   16 s            15 s
=====================================  ==============  ==============

Reopened in KLayout, the base's stream has the single top cell
``fulmar_mfa`` and holds 5,944,933 Via1 and 16,282,429 Metal1 shapes
flat, most of them inside the memories. No cell is empty. Each of the 200
antenna diodes has a Via1 on its pin. A picture of the stream (1200 x 810
pixels) renders in 9 s with ``LayoutView.save_image``.

==============================  ==============  ==============
Hand-off view                   fulmar_mfa      fulmar_mfa_iqc
==============================  ==============  ==============
``.v`` and ``.pg.v``            11.3, 15.7 MB   12.3, 16.7 MB
Instances in each netlist       161,799         162,609
``.lef``                        31 kB           31 kB
SPEF, each corner               71.9 MB         77.0 MB
Nets extracted                  76,463          81,296
Timing model, each corner       148 kB          stopped
SDC, each mode                  72 kB           72 kB
==============================  ==============  ==============

Both netlists hold every instance of the DEF, fill cells and antenna
diodes included, since the kit has Verilog models and Liberty for them.
The layout session takes 26 s, of which extraction is about 20 s, each
timing model 25 to 32 s and each SDC 20 s. Every loaded net of the base
is annotated. The 896 drivers without a load are the unused port A
outputs of the two-port memories (128), buffers and inverters whose output
has no net (265) and gates whose net has no load (503, most of them
``sg13g2_a21o_1`` and ``sg13g2_inv_1``). The last two groups are logic
that serves no output and could be removed.

===============  ==================  ===================  =================
Corner           ``rec_data[0]``     ``smp_data[0]``      Outputs with arcs
                 clock to output     hold
===============  ==================  ===================  =================
slow_1p08V_125C  3.54 ns             1.85 ns              101 of 101
typ_1p20V_25C    2.28 ns             1.23 ns              101 of 101
fast_1p32V_m40C  1.59 ns             0.88 ns              101 of 101
===============  ==================  ===================  =================

The figures are the base's at the smallest load of each table.

On the earlier databases (base of 07:38, final revision of 07:32) the
timing models stop on nine and eight nets.

.. code-block:: text

   unannotated drivers: 0 with loads, 896 without, 9 partly annotated
   Error: timing_model.tcl, 65 parasitics missing for 0 loaded nets and partly for 9,
   first ring_rst_n place37705/X place38175/X place38179/X ...

Each of those nets has an antenna diode of the last antenna repair that
the SPEF leaves out, and the diodes are not connected. On ``ring_rst_n``
of the final revision the Metal2 wire runs over the pin of
``ANTENNA_158`` with no Via1 down to it, and the stream shows the same.
``check_placement`` reports those diodes off the rows or the sites, and
several on top of other cells, so LVS can be expected to find shorts
there as well as opens.

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (4).
    _48135_ (sg13g2_o21ai_1) overlaps ANTENNA_202 (sg13g2_antennanp)
    clkbuf_leaf_173_front_end_clk (sg13g2_buf_16) overlaps ANTENNA_207 (sg13g2_antennanp)
    clkbuf_leaf_219_clk_regs (sg13g2_buf_16) overlaps ANTENNA_201 (sg13g2_antennanp)
    hold41534 (sg13g2_buf_8) overlaps ANTENNA_209 (sg13g2_antennanp)
   [WARNING DPL-0006] Site aligned check failed (4).

The base of 08:21 has ten diodes fewer and passes ``check_placement``.
The final revision's models will be written from its next routed
database. Run with the error turned into a message, outside make, its
models read 3.53, 2.27 and 1.58 ns for ``rec_data[0]``.

Development on the placed database
==================================

The scripts were built on a copy of the placed, globally routed
``groute.odb`` in ``build/handoff-dev/``, run through the make targets
with ``BUILD=build/handoff-dev`` and ``-o`` on the copy, so no stage of
the flow was remade. That database has no signal wires. The stream took
10 s and holds all 12 memories merged, 180 of 180 pin texts and the
grid's vias only.

============================================  =================================
Bad input                                     Result
============================================  =================================
tech LEF without its ``Via`` definitions,     2 routing vias without cuts,
DEF with one routed net added                 no GDS (Via1 still 29,325)
memory GDS 512x64 left out                    merge error, empty placeholder,
                                              no GDS
DEF pin without geometry                      1 pin without text, no GDS
no ``final.odb``                              ``ORD-0007`` in every session
unrouted database                             RCX-0107, no SPEF, ``make
                                              handoff`` fails
SPEF with three loaded nets removed           3 nets without parasitics,
                                              no model
============================================  =================================

Not checked
===========

DRC and LVS of the stream were not run with these records, since the
sign-off run covers them. The SPEF carries the nominal RC at every corner
(see above). The written SDC was read back and compared only on the
development database, and the final revision's timing models wait for its
next routed database.
