.. ===========================================================================
.. handoff_views.rst : hand-off views of revisions A and B
.. ===========================================================================

=============================================
Hand-off views of revisions A and B
=============================================

1 Run
=====

The hand-off views of revision A were written from the final layouts of
record, gb-27, dp-7 and top-22d, by the following command.

::

    make handoff-A HANDOFF_LAYOUTS=existing NUM_CORES=4 CPU_SET=8-11

The layouts were built by the scripts of commits 624dadf, 260786b and
994a36b, and the present scripts give every stage another key, so without
``HANDOFF_LAYOUTS=existing`` make rebuilds all three levels from synthesis.
With it, each level's ``6_final`` files are taken as they stand and keyed on
their content. The run took 8 minutes on four cores, half of it in the
sessions of ``decode_pack``, whose SPEF is 150 MB. A second call found every
stage up to date and only wrote the excerpt again (1.9 s). When top-19
replaced top-12 as the top's final layout, the same command (on three
cores) found the partitions' views up to date and wrote the top's again in
2 minutes, and so did it when top-20 replaced top-19 (``NUM_CORES=2
CPU_SET=12-13``, 2 min 12 s) and when top-20r replaced top-20 (``NUM_CORES=2
CPU_SET=14``), whose excerpt is the same byte for byte. When top-22d replaced
top-20r (``NUM_CORES=2 CPU_SET=0-1``), the abstract check found 65
reservations with no wire shape inside them, and the excerpt changed only in
the top's ``data_tvalid`` arc (1,040.1 ps at the slow corner against
1,071.7 ps), since the tree is new.

The partition views are byte for byte those of the views stage on which
top-12, top-19, top-20, top-20r and top-22d were built. The table gives what the run wrote for each level. Each
abstract also has a ``VDD`` and a ``VSS`` pin.

===============  ===================  ===========  ===================  ===========
Level            Outline (um)         Signal pins  Liberty corners      SDC modes
===============  ===================  ===========  ===================  ===========
``gather_bank``  109.512 x 95.040     462          slow, typical, fast  func, shift
``decode_pack``  151.200 x 188.460    1,314        slow, typical, fast  func, shift
``svd_top``      393.984 x 263.520    1,033        slow, typical, fast  func, shift
===============  ===================  ===========  ===================  ===========

2 Excerpts
==========

``make handoff-A`` ends with ``flow/scripts/handoff_excerpt.py``, which
writes ``build/flow/handoff/A/excerpt.rst``. The text of this section from
the next paragraph to the table is that file as the run wrote it. The
script refuses a missing or empty view, and a LEF whose signal pins differ
from the port bits of the level's netlist.

``gather_bank`` abstract, 462 signal pins (the netlist's 462 port bits) and 2 supply pins:

.. code-block:: text

    VERSION 5.8 ;
    BUSBITCHARS "[]" ;
    DIVIDERCHAR "/" ;
    UNITS
        DATABASE MICRONS 1000 ;
    END UNITS

    MACRO gather_bank
      FOREIGN gather_bank 0 0 ;
      CLASS BLOCK ;
      SIZE 109.512 BY 95.04 ;

``gather_bank_slow.lib``, clock-to-output arc of ``ret_valid``:

.. code-block:: text

    pin("ret_valid") {
      direction : output;
      capacitance : 3.4336;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("427.91873,432.26044,439.99881,454.83450,484.08865,542.53448,659.64923");

``decode_pack`` abstract, 1,314 signal pins (the netlist's 1,314 port bits) and 2 supply pins:

.. code-block:: text

    VERSION 5.8 ;
    BUSBITCHARS "[]" ;
    DIVIDERCHAR "/" ;
    UNITS
        DATABASE MICRONS 1000 ;
    END UNITS

    MACRO decode_pack
      FOREIGN decode_pack 0 0 ;
      CLASS BLOCK ;
      SIZE 151.2 BY 188.46 ;

``decode_pack_slow.lib``, clock-to-output arc of ``data_tvalid``:

.. code-block:: text

    pin("data_tvalid") {
      direction : output;
      capacitance : 0.2694;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("545.13885,549.38379,557.06830,571.88110,601.24738,659.86670,776.97327");

``svd_top`` abstract, 1,033 signal pins (the netlist's 1,033 port bits) and 2 supply pins:

.. code-block:: text

    VERSION 5.8 ;
    BUSBITCHARS "[]" ;
    DIVIDERCHAR "/" ;
    UNITS
        DATABASE MICRONS 1000 ;
    END UNITS

    MACRO svd_top
      FOREIGN svd_top 0 0 ;
      CLASS BLOCK ;
      SIZE 393.984 BY 263.52 ;

``svd_top_slow.lib``, clock-to-output arc of ``data_tvalid``:

.. code-block:: text

    pin("data_tvalid") {
      direction : output;
      capacitance : 0.0979;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000,  5.76000,  11.52000,  23.04000,  46.08000,  92.16000");
          values("1040.11523,1044.50159,1052.26282,1067.11121,1096.30774,1154.66150,1271.78137");

The table gives the arc's rising delay at the smallest load in each corner.

===============  ===============  =======  =======  ===========  =========  ==========
Level            Pin              Corner   Voltage  Temperature  Load (fF)  Delay (ps)
===============  ===============  =======  =======  ===========  =========  ==========
``gather_bank``  ``ret_valid``    slow     0.63 V   100 C        1.44       427.9
``gather_bank``  ``ret_valid``    typical  0.70 V   25 C         1.44       323.3
``gather_bank``  ``ret_valid``    fast     0.77 V   0 C          1.44       264.1
``decode_pack``  ``data_tvalid``  slow     0.63 V   100 C        1.44       545.1
``decode_pack``  ``data_tvalid``  typical  0.70 V   25 C         1.44       395.9
``decode_pack``  ``data_tvalid``  fast     0.77 V   0 C          1.44       313.6
``svd_top``      ``data_tvalid``  slow     0.63 V   100 C        1.44       1,040.1
``svd_top``      ``data_tvalid``  typical  0.70 V   25 C         1.44       756.1
``svd_top``      ``data_tvalid``  fast     0.77 V   0 C          1.44       599.6
===============  ===============  =======  =======  ===========  =========  ==========

The fast views carry their own clock-to-output delays, 38% to 43% below
the slow ones, so no view took the slow corner's clock-to-output from a
shared session.

The script was given two bad copies of the views. With the pin ``clk``
taken out of the bank's LEF, and then with ``decode_pack_fast.lib``
removed, it stopped with exit status 1, which stops make:

::

    handoff_excerpt: gather_bank.lef has 461 signal pins, its netlist 462 port bits
    handoff_excerpt: /tmp/hx_bad/decode_pack/decode_pack_fast.lib is missing or empty

3 Faults found on the way
=========================

The first run wrote a functional SDC without ``set_case_analysis 0`` on
``scan_en`` and ``scan_mode``. The flow's settings export
``FLOW_SCAN_FREE``, which every ORFS session inherits, and the committed
SDC then leaves the scan controls free. ``handoff_sdc.tcl`` now unsets it,
and ``WRITE_VIEWS`` with it, before it reads the SDC.

The GDS merge of revision B's top was first tried on revision A, and lost
the RVT and SLVT cells:

::

    Warning: Macro not found in LEF file: XOR2x2_ASAP7_75t_SL - creating dummy macro

The platform adds the other threshold flavours' LEFs to
``ADDITIONAL_LEFS``, and the partition LEFs given on the command line
replaced them. The rule now names them again. The table gives both faults
before and after.

===============================================  ======================  ======================
Item                                             Before                  After
===============================================  ======================  ======================
Case analysis in ``LEVEL.func.sdc``              none                    ``scan_en``,
                                                                         ``scan_mode`` at 0
Dummy macros in the merged top GDS               every RVT and SLVT      none
                                                 master
Merged top GDS against top-12's ``6_final.gds``  not compared            equal record by
                                                                         record, dates aside
===============================================  ======================  ======================

The merge ran with top-12's DEF and the hand-off GDS of both partitions, in
1 GB and 25 s, and gave 23,239,524 records, each equal to top-12's apart
from the library and cell dates.

4 The top's abstract
====================

``write_abstract_lef -bloat_occupied_layers`` obstructs M7 over the whole
die, because M7 holds the top's straps and wires, which would close the
reserved tracks to the chip. ``abstract_m7.tcl`` writes the M7 obstruction
again as the die less the reservations, plus every wire or via of the top
that reaches into one:

::

    abstract_m7: 64 reservations, 32 wire shapes inside them

The 32 shapes are the M6-M7 via pads that the router put 11 nm into the
reservation, which the project's final-layout check counts for top-12 too.
The present floorplan script keeps the next track free as well, so a
layout routed from it should leave none. Run on the bank's database, which has no reservation, the
script stops and leaves the LEF as it was:

::

    Error: abstract_m7.tcl, 25 abstract_m7.tcl: gather_bank has no M7 reservation

The table gives the top's M7 obstruction before and after.

==========================  ==============================  =========================================
M7 obstruction              Before                          After
==========================  ==============================  =========================================
Rectangles                  1                               96
Area left open              none                            64 columns of 2.048 um, 131.072 um of
                                                            the 393.984 um width, less 32 via pads
==========================  ==============================  =========================================

On top-20, top-20r and top-22d the script reports::

    abstract_m7: 65 reservations, 0 wire shapes inside them

and the LEF's M7 obstruction leaves 64 columns of 2.112 um (a reservation
and the next track, which the present floorplan keeps free) and one of
0.768 um at the east edge open, 135.936 um of the width.

5 Parasitics and constraints
============================

The flow extracts each final layout once, with the kit's single rules file,
so one SPEF per level serves all three corners. The sign-off's own
extractions of top-12 for SS, TT and FF are identical files (``cmp`` on
its ``parasitics`` folder), and the hand-off SPEF is the flow's.

Each SDC is the committed one of its mode, read on the final layout after
``set ::clock_tree_built 1`` and written out by ``write_sdc``. The top's
functional SDC holds 2,054 port delays, each with its reference register,
and both modes keep the crossings' ``set_max_delay`` and
``set_false_path -hold`` pairs.

6 Revision B
============

Revision B's views were written from the bank's and the top's revision B
databases of the committed ECO stage (gb-27-revb3, scripts of 59e160a, and
top-22d-revb, scripts of 9f87f45 on top-22d, runs/revision_b_eco.rst), by the command below,
on one core for the top (the bank's views were up to date). ``decode_pack`` is copied from revision A. The two
``ECO_REVB_BASE`` settings name the routed revision A databases, so that
make takes them as they are. The top's path holds top-22d's database.

::

    make handoff-B HANDOFF_LAYOUTS=existing NUM_CORES=1 CPU_SET=0 \
      ECO_REVB_BASE_gather_bank=build/flow/gather_bank/results/asap7/gather_bank/base/6_final.odb \
      ECO_REVB_BASE_svd_top=build/flow/svd_top/results/asap7/svd_top/base/6_final.odb

The excerpt check passed. The abstracts keep revision A's outlines and pin
counts (462, 1,314 and 1,033 signal pins), and the top's GDS was merged with
the bank's revision B layout. The table gives the rising clock-to-output
arc at the smallest load and the slow corner, as the excerpt script wrote it
for each revision. The top's columns are top-22d and top-22d-revb; on
top-20r and top-20r-revb they were both 1,071.7 ps, on top-12 and
top-12-revb3 1,491.8 and 1,493.0 ps, and on top-19 1,065.5 ps.

===============  ===============  ==============  ==============
Level            Pin              Revision A      Revision B
===============  ===============  ==============  ==============
``gather_bank``  ``ret_valid``    427.9 ps        430.5 ps
``decode_pack``  ``data_tvalid``  545.1 ps        545.1 ps
``svd_top``      ``data_tvalid``  1,040.1 ps      1,040.1 ps
===============  ===============  ==============  ==============

The bank's arc moved by 2.6 ps with the resizing and the threshold swaps of
its ECO (0.8 ps with the stage of 96cea8d), and the top's by less than 0.1 ps (1.2 ps from top-12 to top-12-revb3). The
first form of the ECO, which placed the bank's new flip-flops on their
clock neighbours, had moved the bank's arc by 4.2 ps.

7 Not run
=========

- The hand-off from a clean checkout (``HANDOFF_LAYOUTS=flow``) ran once,
  inside the release run's make signoff (section 8).
- No check compares the timing models with the layouts. The sign-off does
  not judge a block's Liberty against its layout, and the views were not
  read into a chip-level session.

8 Views of the release run
==========================

The first whole make signoff from a clean clone (rel-1, runs/release_run.rst)
wrote both revisions' views from its own layouts (gb-rel1, dp-rel1,
top-rel1 and their revision B), with ``HANDOFF_LAYOUTS=flow``: revision A's
at 1:05 (bank), 1:54 (decode_pack) and 2:47 (top) after the run's start,
and revision B's top at 3:42, in the continuation. The excerpt check passed
for both revisions, the outlines and pin counts are those of section 1, and
``abstract_m7.tcl`` found 65 reservations with no wire shape inside them in
both revisions. Against the excerpts of top-22d's views, only the arcs of
the new layouts and the bank's ``ret_valid`` load changed; the table gives
the rising clock-to-output arc at the smallest load, in ps.

===============  ===============  =======  ============  ============
Level            Pin              Corner   Before (A)    rel-1 (A / B)
===============  ===============  =======  ============  ============
``gather_bank``  ``ret_valid``    slow     427.9         443.4 / 444.6
``gather_bank``  ``ret_valid``    fast     264.1         274.3 / 275.0
``decode_pack``  ``data_tvalid``  slow     545.1         543.9 / 543.9
``decode_pack``  ``data_tvalid``  fast     313.6         314.0 / 314.0
``svd_top``      ``data_tvalid``  slow     1,040.1       1,041.6 / 1,041.6
``svd_top``      ``data_tvalid``  fast     599.6         603.4 / 603.4
===============  ===============  =======  ============  ============

The bank's ``ret_valid`` pin capacitance rose from 3.43 fF to 4.24 fF. The
views of decode_pack's dp-8 (runs/release_run.rst, section 4) were not
written.
