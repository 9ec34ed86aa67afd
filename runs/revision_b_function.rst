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
restarts when that request is picked or the queue is empty. At 16 the credit
of the other parity is closed and the merge preference of the one-parity
credit cases is dropped, so the credit case can pick only the oldest request.
The override acts on the credit case rather than on ``pick_onehot``, because
the read takes its fields from the parity winners and the queue frees the
entry of the one-hot. An override of the one-hot alone would free one entry
and read another. Revision A's comment that claimed otherwise, which the
specification repeats in its section on bank fairness, is corrected by the
patch.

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
workload run bank 0's oldest request stood at age 16 in 778 of about 11,200
cycles. There it can only hold back the other parity, and on revision A's
draws the fairness patch alone moves the workload figure by at most 21 bytes
per 1,000 cycles (section 2).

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

5 Coverage and mutants on revision B
====================================

With the bench drawing the same strings in both revisions, ``signoff run
signoff/LEVEL.revb.toml --only lock,design,bench,coverage,mutants`` passes
every check at both levels. The table gives the figures of those runs.
Revision A had 213 lines and 80 branches in the bank, and 1,172 lines and
479 branches at the top, all covered.

=============  =========  ========  ============  ================
Level          Lines      Branches  Mutants, all  Mutants, control
=============  =========  ========  ============  ================
gather_bank    100%       100%      28 of 30      19 of 20
svd_top        100%       100%      28 of 30      20 of 20
=============  =========  ========  ============  ================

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
clearing write wins over a malformed view in its cycle      survives
==========================================================  =============================================

Two of the bank's three survivors lie in the age counter.

- ``oldest_picked`` stuck at 1 restarts the count in every cycle, so the
  override never acts and the bank behaves as in revision A. Section 3 shows
  why no run can tell the two apart at the ports.
- ``any_valid`` stuck at 1 keeps the count when the queue empties, so the next
  oldest request ages sooner. It changes only when a request is served, which
  the interface leaves free within the bound.

The third, ``stage_read`` stuck at 1, is in revision A's logic.

6 Fairness check at the bank
============================

Because the top's packer lets too few strings pass the oldest one (section
3), the bound is also checked on ``gather_bank`` alone, whose request ports
can be driven as hard as the queue allows. ``make check-fairness`` runs
``flow/checks/fairness.sh``, which builds the bench ``tb/gb_fairness_tb.sv``
with Verilator twice, on ``rtl/`` and on revision B's copy from ``make
revb-sources``, and runs seeds 1 to 3 on each. It passes only when every
revision A run fails on the bound itself and every revision B run passes.

The bench fills both staging halves through the DMA port with the pattern
data of the top-level bench and then runs eight trials, alternating the half.
A trial sends a read and a merge for one line (the stream line), 0 to 2 more
requests for it, two requests for two other lines in one cycle (the pair),
and then 160 stream requests, two a cycle while request credits allow. Every
return gives its credit back at once. In trials 3 and 7 the stream also
carries 18 requests for the line of the pair's first request. They are merges
once that line is read, so they hold the second request back for its own 16
cycles, which is the worst case of the bound. Each trial ends with a
batch-end marker for its half.

Picks are timed at the ports. ``req_credit`` pulses in the cycle after each
pick and the returns leave in pick order, so the *n*-th pulse times the pick
of the *n*-th return, whose slot names the request. A request becomes the
oldest in the first cycle in which it stands in the bank's input register or
queue and every older request has been picked. Its wait runs from that cycle
to its pick. The second request of two pushed in one cycle is counted from the
cycle in which the pair became the oldest to the later of the two picks, less
the cycle that serves the first, as the top-level run does by comparing
against the same views without the stream. The bench also compares the data of
every return, and rebuilds the bank's return-credit count from the ports to
show that a credit of the waiting request's parity was free in every cycle. A
trial whose stream held the pair's first request back less than 16 cycles
fails, since it would have tested nothing.

A copy of the bench in a scratch folder also read the scheduler's
``pick_slot`` and ``oldest_any`` in every cycle. In all six runs the picks and
the cycles as the oldest agreed with the port timing for every request. The
copy is not kept, and the bench itself reads nothing inside the bank.

The table gives the worst waits of the three seeds on each revision.

==================  ===========  ===========  ==========  ==========  =========
RTL                 Oldest       Second       Trials      Trials      Result
                    wait         wait         over 16     over 32
==================  ===========  ===========  ==========  ==========  =========
revision A          160 cycles   160 cycles   8 of 8      8 of 8      refused
revision B          16 cycles    32 cycles    0 of 8      0 of 8      pass
==================  ===========  ===========  ==========  ==========  =========

On revision A the oldest request waits as long as merges remain, one a
cycle. That is 160 cycles, or 142 in the repeat trials, whose streams hold
142 requests for the stream line. Revision B picks it after 16 cycles as the
oldest in every trial, and in the repeat trials the second request 16 cycles
after that. The check printed::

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

The script also refused ``rtl/`` given as revision B and revision B given
as revision A. The age counter mutant of section 5 with ``oldest_picked``
stuck at 1 was refused on every seed with the same 160-cycle waits as
revision A. The second survivor, made here by removing the restart on an
empty queue, passed, as expected of a change that can only serve a request
sooner.

7 Not done
==========

- No synthesis, layout, ECO script or equivalence proof. The ``[files]``
  entries of the revision B configurations point at databases that the ECO
  will write, and neither configuration has a ``[frozen]`` table yet.
- The fairness run of the top-level bench was not seen to fail (section 3).
  The bank-level check of section 6 fails on revision A.
- The bank-level check returns every credit at once, so an oldest request that
  waits for a return credit after its 16 cycles is not tested. No waiting
  request has more than one older request ahead of it, and no batch-end marker
  or reset arrives during a wait. It runs on RTL only and is not in ``make
  signoff``'s list of checks.
- ``STATUS.MALFORMED`` set and cleared in the same cycle was not tested, since
  the bench cannot place an APB write on a given core cycle, and the hand-made
  mutant for it survives.
- The fairness age counter's two surviving mutants (section 5) still survive
  the sign-off's bench, for the reason of section 3. The bank-level check
  refuses the first of them (section 6), and the second can only serve a
  request sooner, which no bound refuses.
