.. ===========================================================================
.. runs/trials : the changes of trials that did not land
.. ===========================================================================

=====================
Trials not landed
=====================

Each file here is a change that a trial in runs/ applied to the commit that
its record names, so that the trial can be built again. None of them is
part of the design.

=============================  ===================================================
File                           Trial
=============================  ===================================================
``shared_searches.patch``      gb-33, gb-34: the scheduler's six searches of the
                               age matrix read as four (gather_bank_floorplans.rst,
                               section 9)
``scheduler_equiv.sh``         proof that the scheduler of that patch equals the
                               committed one; ``BAD=1`` breaks the patch first
``growth_1.21.patch``          gb-34, gb-35: the bank sized for a growth of 1.21
``wire_by_driver.tcl``         the wire table of section 9
``gb36_clock_gates.patch``     gb-36: each clock gate at the median of its
                               registers before the tree
                               (gather_bank_floorplans.rst, section 10)
``top17b_unit_home.patch``     top-17b: the DMA ingress's cells put back into
                               the column above decode_pack after global
                               placement (svd_top_third_route.rst, section 6)
``top17c_banks_south.patch``   top-17c, on top of top-17b: the lower banks
                               turned to face the south strip
``spread_dma_pins.py``         top-18: a copy of the bank's abstract with its
                               DMA pins spread over the DMA band
``grt_rounds.tcl``             the top's global route on a built tree with a
                               chosen number of rounds and options
``channel_cut.tcl``            global-route guides across cuts through the
                               top's channels
``top20b_repair.patch``        top-20b: slew and load repair ahead of the hold
                               repair on the routed database
                               (svd_top_hold_repair.rst, section 6)
``top20g_grt_repair.tcl``      top-20g: setup repair on the global route's
                               parasitics, run with the flow's ``run`` target
                               on a copy of the results
                               (svd_top_return_detour.rst, section 3)
``top20w_wire_repair.tcl``     top-20w: long-wire buffers on the global route,
                               ``WIRE_MAX`` in um (section 4 of the same)
``top21b_local_roots.patch``   top-21b: a local clock root among each stream's
                               port registers (svd_top_ingress_tree.rst)
``port_depth.tcl``             cells between each port and its first or last
                               register on a synthesized netlist, which the
                               interface specification, section 1.2, quotes
                               (release_run_2.rst, section 3)
``half_free_probe.sv``         bound into the bench: each batch's half is FREE
                               no later than its ``data_tlast`` beat
``reset_window.patch``         the bench with its scoreboard reset 9 cycles
                               after ``rst_n`` falls, so that the beats of
                               that window are checked
``icg_model.sv``               behavioural clock gate for those two probes
``interface_probes.sh``        builds and runs both probes with Verilator
                               (release_run_2.rst, section 3)
=============================  ===================================================
