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
=============================  ===================================================
