.. ===========================================================================
.. revision_b_function.rst : revision B patches and their bench results
.. ===========================================================================

=====================================
Revision B function
=====================================

1 Changes
=========

Revision B is revision A with the two late changes, each an RTL patch and a
bench patch in ``eco/``. ``make revb-sources`` copies ``rtl/`` and ``tb/`` to
``build/revb/`` and applies the RTL patches and then the bench patches in name
order, and ``designs/*.revb.json`` and ``signoff/*.revb.toml`` name that copy.
Revision A builds from ``rtl/`` as before.

The bank fairness patch adds a 5-bit age counter to ``gb_scheduler``. It
counts the cycles for which the oldest request has been the oldest and
restarts when that request is picked or no request waits. At 16 the
scheduler masks every candidate other than the oldest where the candidates
enter it, so the parity winners, the merge search and the credit cases see
only the oldest request and pick it as soon as a credit of its parity is
free. The oldest is still found among all valid candidates, and the mask
takes the previous cycle's oldest from 26 flip-flops, since an aged request
has stood in one queue entry for at least 15 cycles. A pick settles late in
the cycle, so the pick of the oldest is registered and the next oldest
request counts from 0 in the cycle after it, which gives the same count as a
restart in the cycle of the pick. Both registers keep the search for the
oldest and the pick off the scheduler's own paths. The first routed ECO,
with the mask on the present cycle's oldest, missed setup by 1,089.4 ps at
the registered pick and 917.7 ps at the queue's valid registers, because it
put the search for the oldest in front of the whole scheduler.

A first version of the patch closed the other parity's credit and dropped
the merge preference once the oldest request had aged, which changed the
scheduler's internal logic. Matched against the routed bank, that version
needed 4,561 new cells (the record of the revision B ECO, section 2), while
the mask acts on the scheduler's inputs alone (the specification, section
9.1). The two versions pick the same
requests, except that an aged oldest request whose line the bank holds is
now served as a merge rather than by a second read.

The malformed views patch checks both views in the ingress stage that selects
the base, against ``BUF_COUNT`` of the batch's half, and passes a malformed
view on with its length field at 0. A registered event sets
``STATUS.MALFORMED`` in ``svd_reg_block``, where bit 9 of a ``STATUS`` write
clears it, and the long-view count leaves malformed views out. ``ID`` reads
``32'h5356_0002``. The interface specification now states the rules that the
check implies (whole 32-bit index, ``BUF_COUNT`` above 64 or at 0, view B of a
one-view beat) and the fairness bound at the ports. The reference model no
longer counts a malformed view in ``LONG_COUNT``, and the directed case
``malformed`` grew from one batch to seven.

The size of each patch was taken from Yosys (``read_slang``, ``chformal
-remove``, ``synth -flatten``, ``stat``) on the changed modules alone, before
and after. The table gives the added generic gates and flip-flops, and the
change of cells after mapping to the kit's RVT library with ``abc``.

===============  ======================  ==========  =====  ===============
Patch            Module                  Flip-flops  Gates  ASAP7 cells
===============  ======================  ==========  =====  ===============
bank fairness    ``gb_scheduler``        5           54     -328 (see text)
malformed views  ``svd_view_ingress``    1           127    +111
malformed views  ``svd_reg_block``       1           7      +21
malformed views  ``svd_apb_port``        0           0      0
===============  ======================  ==========  =====  ===============

The bank patch is close to the planned 60 gates. Mapped to the kit, the whole
scheduler (about 6,000 cells) moves by more than the patch, since ``abc``
restructures it from scratch, so that column is no estimate for the bank.
The malformed views patch is 134 gates, above the customer's 80 and below the
specification's 150 cells, and 64 of them clear the two length fields. All new
flip-flops are plain clocked registers with a synchronous reset, as in
revision A, so the scan step replaces them like every other register.

2 Bench results on revision B
=============================

The bench has twelve runs: ``merges`` now ends with the fairness trials and
``malformed`` is new. The first sign-off run of revision B failed the
workload run alone::

    FAIL  bench        15 of 16 items passed, 104 s
            fail run/test=workload: BENCH FAIL at 10236.5 ns: long-string throughput 31971 bytes per 1,000 cycles, required 32000

The bench drew its strings differently once ``ID`` read revision B, since it
no longer drew the random index bits above bit 5, which revision B treats as
malformed. The same seed therefore gave revision B other strings than
revision A. The table gives the workload figure for each RTL on each draw.

=====  ================  ================  ===================  ================
Seed   Revision A RTL,   Fairness patch    Malformed patch      Revision B RTL,
       revision A draw   only, A draw      only, B draw         B draw
=====  ================  ================  ===================  ================
1      32,000            32,000            31,957               31,971
2      31,710            31,703            31,886               31,886
3      31,879            31,900            31,774               31,774
4      31,787            31,780            31,753               31,753
=====  ================  ================  ===================  ================

Revision A's own scheduler gives 31,957 on the revision B draw, so the miss
belonged to the draw, not to either patch. The bench now draws the high index
bits in both revisions and drops them in revision B, so a seed gives the
same strings in each. With that change ``signoff run
signoff/svd_top.revb.toml --only lock,design,bench`` passes 16 of 16 items,
with ``long_bytes_per_kcycle`` at 32,000 and the merge streams' first and
second lines 3 cycles later than alone, and revision A's bench is unchanged
(32,000).

3 Fairness run on revision A
============================

The same patched bench on revision A's RTL does not show a starvation. Its
``merges`` run passes with the lines below, the same as on revision B.

::

    NOTE merge stream in bank 0: first line 3 cycles later than alone, second 3
    NOTE merge stream in bank 1: first line 3 cycles later than alone, second 3
    NOTE merge stream in bank 2: first line 3 cycles later than alone, second 3
    NOTE merge stream in bank 3: first line 3 cycles later than alone, second 3
    BENCH PASS

The stream cannot grow long enough. The packer waits for the oldest string's
line, so the order queue and the packer's four segments fill, the parser stops
and no further view reaches a lane. Only about eight strings behind the oldest
one can issue, and they are all that the bank can prefer to it. A probe on a
copy of the bench, which read the scheduler's state in every run, found at
most 8 cycles in which an oldest request with a free credit lost to a merge,
in any bank and run of revision A. Trials with 1, 3, 5, 7 or 15 strings on the
pair before the two and 240 after gave 0 to 3 cycles, and the run keeps 3. A
copy of revision B whose bank stops for 8 or 40 cycles after each merge gave
at most 8 cycles, since the delay is taken against the same views without the
stream. No bad input was found on which the fairness check fails, so it has
not been seen to fail.

The age counter counts every cycle as the oldest, also those spent waiting
for a return credit, so the override does act in normal traffic. In the
workload run of the first form of the patch, bank 0's oldest request stood
at age 16 in 778 of about 11,200 cycles, and on revision A's draws that form
alone moved the workload figure by at most 21 bytes per 1,000 cycles (section
2). The present form holds back every other request of the bank while the
oldest waits for its credit, and its workload run still gives 32,000 bytes
per 1,000 cycles at seed 1.

4 Malformed views run
=====================

``test=malformed`` runs the directed case (each cause in view A and view B,
both causes in one view, malformed views between long views of one line pair
of bank 1, buffer counts of 0, 4, 10 and 100, and two well-formed batches
after which ``MALFORMED`` is still 1). It then clears ``MALFORMED`` and
``DMA_OVERFLOW`` one at a time, sends view A alone with a malformed view in the
unused half, and runs mixed traffic with malformed views through an APB reset,
which leaves the bit, and a core reset in mid-traffic, which clears it until
the next malformed view. The case's buffer counts now also reach the bench's
generator, which before kept drawing indexes for a count of 64 after the case
had set 0. That showed as ``register 004 reads 00030200 (pslverr 0), expected
00030000`` while the run was written.

A copy of revision B that also flags view B of a one-view beat fails the run:

::

    BENCH FAIL at 14768.9 ns: STATUS.MALFORMED is 1, expected 0
    BENCH FAIL at 14769.5 ns: register 004 reads 00000200 (pslverr 0), expected 00000000
    BENCH FAIL: 4 errors in test malformed

On revision A the run stops with ``test malformed needs revision B, and ID
reads revision A``.

The run ends with a sweep of a clearing write against a malformed view, from
two cycles before the write's cycle to two after it (section 5.2).

5 Coverage and mutants on revision B
====================================

With the bench drawing the same strings in both revisions, ``signoff run
signoff/LEVEL.revb.toml --only lock,design,bench,coverage,mutants`` passes
every check at both levels. The bank's configuration also runs the bank-level
bench of section 6 as an extra bench, with seeds 1 to 3, which counts for
coverage and mutants. The table gives the figures of those runs. Revision A
had 213 lines and 80 branches in the bank, and 1,172 lines and 479 branches
at the top, all covered.

=============  ===============  ==============  ============  ================
Level          Lines            Branches        Mutants, all  Mutants, control
=============  ===============  ==============  ============  ================
gather_bank    227 of 227       88 of 88        29 of 30      20 of 20
svd_top        100%             100%            28 of 30      20 of 20
=============  ===============  ==============  ============  ================

The top's two survivors are the two of revision A that the mutation record
already describes, and its draw held no mutant of the malformed views logic.
Five mutants of that logic were therefore made by hand in copies of the RTL,
and the table gives what the bench did with each.

==========================================================  =============================================
Change                                                      Result
==========================================================  =============================================
bit 8 of the write clears ``MALFORMED``                     caught by ``malformed``
index compared with ``>`` instead of ``>=``                 caught by ``malformed`` and ``long``
view B length limit at 32,767                               caught by ``malformed`` and ``long``
malformed views counted in ``LONG_COUNT``                   caught by ``malformed``, ``long``, ``random``
clearing write wins over a malformed view in its cycle      caught by ``malformed`` (section 5.2)
==========================================================  =============================================

5.1 Bank survivors
------------------

With the top-level bench alone, the bank's draw of the fairness patch left
five survivors, three of them in control logic. None of them changes a line
that reaches the ports, since the packer lets too few strings pass the
oldest one (section 3). The bank-level bench now drives the cases at the
bank's own ports, and its credit trials and its check of staging reads were
added for these survivors (section 6). The table compares the run with the
top-level bench alone and the run with both benches, on the same revision B
sources (the patch with the registered pick of section 1).

=====================  ============  ================  ========================
Benches                Mutants, all  Mutants, control  Survivors
=====================  ============  ================  ========================
top level only         28 of 30      17 of 20          15, 26, 93, 106, 107
top and bank level     29 of 30      20 of 20          15
=====================  ============  ================  ========================

The sign-off's run with both benches printed::

    PASS  mutants      2 of 2 items passed, 138 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 15 (all): build/revb/rtl/gather_bank/gb_scheduler.sv:313: u_scheduler.stage_read stuck at 1
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Its mutant table names the run that caught each of the four.

======  =================================================  =========================
Mutant  Change                                             Caught by
======  =================================================  =========================
26      bit 2 of ``age + 5'd1`` inverted                   ``gb_fairness_tb``, seed 2
93      ``age[4]`` inverted as the condition of the count  ``gb_fairness_tb``, seed 2
106     ``!credit_free_odd`` stuck at 0 in                 ``gb_fairness_tb``, seed 2
        ``credit_even_only``
107     ``any_held_odd`` stuck at 0 in ``pick_merge``      ``gb_fairness_tb``, seed 2
======  =================================================  =========================

The checks that catch them were each seen to fail once on a copy of
revision B's RTL with a change made by hand and without assertions, as the
sign-off simulates its mutants. The copies were made from the previous form
of the patch, whose restart signal ``oldest_picked`` was not yet registered:
``oldest_picked`` tied to ``1'b1`` (the fairness override never acts), and
the terms of mutants 106 and 107 tied to ``1'b0``. With assertions the
scheduler's own checks stop the last two first (``gather_bank aged oldest
request not picked`` and ``gather_bank merge select differs from merge
candidates``). Seed 1 printed these first failures, and seeds 2 and 3 failed
in the same trials::

    oldest_picked at 1:  BENCH FAIL at 711.0 ns: trial 0: slot 4 waited 160 cycles as the oldest request, limit 16
    mutant 106:          BENCH FAIL at 2060.0 ns: trial 8: only 0 of 12 requests were picked with no credit of parity 1
    mutant 106:          BENCH FAIL at 2060.0 ns: trial 8: slot 0 waited 70 cycles as the oldest request, limit 16
    mutant 107:          BENCH FAIL at 2034.0 ns: trial 9: slot 5 picked in cycle 2006 for the held pair of line 177 read the staging macros (credits even 0, odd 5)

Mutant 106 waits 70 cycles because the bench returns the withheld credits 64
cycles after its last push. Mutant 107 made 18 reads for merges on seed 1,
nine in each trial with even credits withheld.

Survivor 15 stays. With ``stage_read`` stuck at 1 a merge loads the line
registers from its half's macro outputs as if it had read them. The macro
model holds its output until that macro's next access, and the last access
of those macros is always the read of the held pair, because every read
moves the held tag and the DMA writes a half only after its batch-end marker
has cleared the tag. The merge therefore loads the same bytes, and no bench
within the half protocol can tell the two apart.

At a release only the design's own bench counts, and the bank's figures are
then 28 of 30 and 17 of 20, both above the bars.

5.2 Clearing write against a malformed view
-------------------------------------------

The interface specification defines a view's transfer at the ports (section
1.1), and until this run it did not give the ``clk`` cycle in which an APB
write to ``STATUS`` takes effect. Any design in which a clearing write acted
somewhere inside the access then met it, so the hand-made mutant could not
be told apart from a correct design whose write acts one cycle later.
Section 5.4 now states the cycle: the one in which a read with the same
timing against ``apb_clk`` samples the register. A malformed view that such
a read does not yet see must survive the write (section 3.2), and a view
that it sees must be cleared.

The run sends twelve one-beat batches, each holding one malformed view. In
each batch the view transfers at a set clk edge relative to the first clk
edge after the ``apb_clk`` edge that takes the access in its setup phase
(offset 0 below). Each offset is run once with a read and once with a
clearing write, followed by a read of ``STATUS``. On revision B at seed 1,
``apb_psel`` rises 10 cycles before offset 0 and ``apb_pready`` 29 to 30
cycles after it. The read sees a view up to offset 0, so the view at
offset 1 falls in the write's cycle. The revision B RTL agrees with this.
Its synchronizer sets ``take`` 2 cycles after offset 0. At the next edge the
flag register takes the clear, and in a read the read data register takes
the flag. A view sets the flag 2 cycles after its transfer. The same
offset was found for seeds 1 to 8 from zero, random and all-ones starts, and
on the synthesized and final revision B netlists of ``svd_top``.

The mutant makes the clearing write win in the flag's update
(``malformed_flag <= (malformed || malformed_flag) && !malformed_clear``) in
a copy of revision B's RTL. The table gives bit 9 after each write on both
RTLs.

======  ======================  =========  ========  ==========  ==========
Offset  View against the write  Read sees  Expected  Revision B  Mutant
======  ======================  =========  ========  ==========  ==========
-2      3 cycles before         1          0         0, pass     0, pass
-1      2 cycles before         1          0         0, pass     0, pass
0       1 cycle before          1          0         0, pass     0, pass
1       same cycle              0          1         1, pass     0, fail
2       1 cycle after           0          1         1, pass     1, pass
3       2 cycles after          0          1         1, pass     1, pass
======  ======================  =========  ========  ==========  ==========

On the mutant the run fails at offset 1 for seeds 1 to 8 from every start.
Seed 1 printed::

    BENCH FAIL at 15890.4 ns: STATUS.MALFORMED is 0, expected 1
    BENCH FAIL at 15890.5 ns: clearing write with the malformed view at offset 1 leaves MALFORMED at 0, expected 1
    BENCH FAIL: 2 errors in test malformed

``signoff run signoff/svd_top.revb.toml --only lock,design,bench`` passes 16
of 16 bench items with the new check. The check holds the design to the rule
of section 5.4, which was written from the revision B RTL when the sweep was
added, not before it.

6 Fairness check at the bank
============================

Because the top's packer lets too few strings pass the oldest one (section
3), the bank's scheduling is also checked on ``gather_bank`` alone, whose
request and credit ports can be driven as hard as the queue allows. The bench
``tb/gb_fairness_tb.sv`` runs in two places.

- ``make check-fairness`` runs ``flow/checks/fairness.sh``, which builds the
  bench with Verilator twice, on ``rtl/`` and on revision B's copy from ``make
  revb-sources``, and runs seeds 1 to 3 on each. It passes only when every
  revision A run fails on the bound itself and every revision B run passes.
- ``signoff/gather_bank.revb.toml`` names it as an extra bench with the same
  seeds, so that coverage and mutants run it (section 5). Revision A's
  configuration does not, since revision A fails it by design.

The bench fills both staging halves through the DMA port with the pattern
data of the top-level bench and then runs twelve trials, alternating the
half. Each trial ends with a batch-end marker for its half. The table lists
the trials.

=========  ======  ==========================================================
Trials     Kind    Requests
=========  ======  ==========================================================
0 to 2,    plain   A read and a merge for one line (the stream line), 0 to 2
4 to 6             more requests for it, two requests for two other lines in
                   one cycle (the pair), then 160 stream requests, two a
                   cycle while request credits allow. Every credit goes back
                   at once.
3, 7       repeat  As plain, with 18 of the stream requests for the line of
                   the pair's first request.
8, 10      credit  Odd return credits withheld. Six odd reads take them all,
                   then twelve even requests enter two a cycle, every second
                   one for one line and the others for two further lines.
9, 11      credit  As 8, with the parities exchanged.
=========  ======  ==========================================================

In the repeat trials the stream requests for the pair's first line are merges
once that line is read, so they hold the second request back for its own 16
cycles, which is the worst case of the bound. In the credit trials the bank
picks reads and merges while only one parity has a credit. The bench returns
the withheld credits once every request has returned, or 64 cycles after its
last push, so that a bank that stops picking still drains.

Picks are timed at the ports. ``req_credit`` pulses in the cycle after each
pick and the returns leave in pick order, so the *n*-th pulse times the pick
of the *n*-th return, whose slot names the request. A request becomes the
oldest in the first cycle in which it stands in the bank's input register or
queue and every older request has been picked. Its wait runs from that cycle
to its pick. The bench rebuilds the bank's return-credit count of each
parity from the ports, and the bound is applied with these rules.

- A request that has been the oldest for 16 cycles must be picked in the
  first cycle with a free credit of its parity, so cycles after the 16th
  without such a credit are left out of its wait. In the credit trials no
  request of the withheld parity is still queued when the other parity's
  requests arrive, so each of these must be picked within 16 cycles as the
  oldest.
- The second request of two pushed in one cycle is counted from the cycle in
  which the pair became the oldest to the later of the two picks, less the
  cycle that serves the first, as the top-level run does by comparing against
  the same views without the stream. The limit of 32 cycles holds while
  return credits are free, so a pair that met a cycle without a credit of its
  parity is not counted.
- In the stream trials a waiting request that finds no credit of its parity
  fails the trial, since every credit goes back at once there.

A request for the line pair that the bank read last must be served as a merge
from the line registers, with no staging read, and every other pick must read
the staging macros in the next cycle. The bench replays the picks in order
against the held pair and the markers, and compares the result with the
cycles in which the macros were read. A merge and a second read of the held
pair return the same bytes, and no port of the bank shows a read, so the
reads are counted by a probe, ``tb/gb_staging_probe.sv``, which is bound to
the macro model ``fakeram_256x128`` by module type and counts rising edges
with chip enable set and write enable clear. A binding by type is needed
because the sign-off flattens the bank before it inserts a mutant. A first
version that read ``dut.u_sram_h0_s0.enable`` built on the RTL but not on the
mutated netlist::

    ERROR mutants      0 of 1 items passed, 110 s
            error run: the bench does not build: %Error: build/revb/tb/gb_fairness_tb.sv:99:21: Can't find definition of 'u_sram_h0_s0' in dotted scope/variable: 'dut.u_sram_h0_s0'

The bench also compares the data of every return. A trial fails when it
misses its own premise: a stream that held the pair's first request back
less than 16 cycles, a credit trial in which a request of the served parity
was picked while the withheld parity still had a credit, or a credit trial
with no merge picked under one parity's credit. The bench names the bank
``dut``, takes its clock period from ``+period_ns`` and stops with a failure
after 40,000 cycles. A run takes about 2,100 cycles and 0.03 s.

Before the credit trials were added, a copy of the bench in a scratch folder
also read the scheduler's ``pick_slot`` and ``oldest_any`` in every cycle. In
all six runs the picks and
the cycles as the oldest agreed with the port timing for every request. The
copy is not kept. The bench itself reads nothing inside the bank but the
probe's count.

The table gives the worst waits of the three seeds on each revision.

==================  ===========  ===========  ==========  ==========  =========
RTL                 Oldest       Second       Trials      Trials      Result
                    wait         wait         over 16     over 32
==================  ===========  ===========  ==========  ==========  =========
revision A          160 cycles   160 cycles   8 of 12     8 of 12     refused
revision B          16 cycles    32 cycles    0 of 12     0 of 12     pass
==================  ===========  ===========  ==========  ==========  =========

On revision A the oldest request waits as long as merges remain, one a
cycle. That is 160 cycles, or 142 in the repeat trials, whose streams hold
142 requests for the stream line. Revision B picks it after 16 cycles as the
oldest in every stream trial, and in the repeat trials the second request 16
cycles after that. In the credit trials both revisions pick every request
within 5 cycles as the oldest and make nine merges under one parity's credit,
and no merge reads the staging macros. ``make check-fairness`` printed::

    BENCH FAIL at 711.0 ns: trial 0: slot 4 waited 160 cycles as the oldest request, limit 16
    BENCH FAIL at 711.0 ns: trial 0: slot 5 waited 160 cycles as the second of a pair, limit 32
    fairness: revision A seed 1 refused, as it must: oldest wait 160 cycles, second 160
    ...
    fairness: revision B seed 3: oldest wait 16 cycles, second 32
    fairness: revision A worst waits 160 and 160 cycles
    FIGURE fairness_oldest_wait_cycles 16
    FIGURE fairness_second_wait_cycles 32
    FAIRNESS PASS

Counted in full, the second request of a repeat trial is picked 33 cycles
after the pair became the oldest. A request with *k* older requests ahead can
therefore wait up to 17\ *k* + 16 cycles, where the specification's section on
bank fairness gives 16(\ *k*\ +1). The two agree only when the cycle that
serves each older request is left out.

With the present bench the script also refused ``rtl/`` given as revision B
and revision B given as revision A.

7 Not done
==========

- No synthesis, layout, ECO script or equivalence proof. The ``[files]``
  entries of the revision B configurations point at databases that the ECO
  will write, and neither configuration has a ``[frozen]`` table yet.
- The fairness run of the top-level bench was not seen to fail (section 3).
  The bank-level bench of section 6 fails on revision A.
- The credit trials withhold the credits of a parity whose requests have all
  been picked, so an oldest request that waits for a credit of its own parity
  after its 16 cycles is not tested. No waiting request has more than one
  older request ahead of it, and no batch-end marker or reset arrives during
  a wait. The bank-level bench runs on RTL only, and it does not count at a
  release.
- The sweep of section 5.2 rests on the rule of the interface specification,
  section 5.4, that a write takes effect in the cycle in which a read with the
  same timing samples the register. The rule was written down for this run,
  from the revision B RTL, which the sweep finds to meet it.
- Mutant 15 of the bank (``stage_read`` stuck at 1) survives for the reason
  of section 5.1.
