Detector lane testbench
=======================

The lane testbench runs ``det_lane`` in Verilator under a C++ harness and
compares everything the lane sends with the bit-exact model. A small wrapper
(``tb/lane/lane_tb_top.sv``) instantiates the lane with the parameter banks
and the lane kind as plain vectors, so the harness can drive them from the
vector files. The harness is ``tb/lane/lane_tb.cpp`` and the case list is
``tb/lane/run.sh``.

Running the bench
-----------------

.. code-block:: sh

   tb/lane/run.sh

The script builds the bench into ``build/lane_tb/obj_rtl``, writes a vector
set for each case into ``build/lane_tb/<case>``, runs the cases and the
planted faults, and closes with ``N passed, N failed``. Each case keeps its
log in ``build/lane_tb/<case>.log``. The script fails when
``rtl/detector/det_lane.sv`` is missing, when Verilator or Python is missing,
when the build fails, or when a vector set lacks what its case is meant to
exercise.

The bench is built for chains of eight. You build and run the seven-state
lane with ``PC_CHAIN_LEN=7 tb/lane/run.sh``, which passes
``-DPC_CHAIN_LEN=7`` to Verilator, makes the vectors with chains of seven and
works in ``build/lane_tb_chain7``, so both lengths can run side by side. The
seven-state build runs the cases of release 1.0 and its four planted faults,
context_state, wide_width, after_close and chain_mismatch, and the faulty
model width_low_bits. The eighth-state cases and the other faulty models run only
with chains of eight. ``LANE_RTL=DIR`` takes the package and the lane from ``DIR`` in place
of ``rtl``.

To test the harness itself you can run it against a stand-in that replays
the expected outputs of each vector set at the lane rate:

.. code-block:: sh

   LANE_DUT=replay tb/lane/run.sh

Vectors come from ``python3 -m model.lanevec`` in the format that the model
defines (``params.hex``, ``lane_in.hex``, ``records.hex``, ``context.hex``,
``meta.json``). The continuation case uses ``tb/lane/long_pulse.py``, which
takes the model's synthetic traces, holds a dye in three wells across two or
three block boundaries and passes the traces to the same model.
``tb/lane/context_vectors.py`` starts the model from contexts made by hand
and from a block number other than 0.

What the bench checks
---------------------

==============================  ===========================================================
Check                           Rule
==============================  ===========================================================
Vector framing                  the input is whole groups of 8 header, 64 context and
                                1,024 sample words, and ``context.hex`` has 66 words per
                                group
Chain length                    the lane's ``CHAIN_LEN`` equals the ``chain_len`` of the
                                set's ``meta.json``. When they differ, or the file gives
                                none, the bench stops before any other check.
Parameter banks                 each ``params.hex`` line has exactly the hex digits of
                                ``det_params_t`` (243 for 971 bits with chains of
                                eight, 233 for 931 bits with chains of seven)
Completion                      all input is taken and all expected outputs arrive before
                                the timeout, then 8,192 more cycles pass with the outputs
                                still open to catch extra words
Records                         the records sent equal the expected records as a multiset,
                                with every missing and extra record listed
Block order                     no record of a block follows a record of a later block
Frame order                     the records of one well leave with increasing start frames
Record padding                  the unused bits of every record are 0
Context                         every write-back word equals the expected word, in order,
                                with none lost or extra
``ctx_first``                   high on the first word of each 66-word write-back and on
                                no other word
Power-up reset                  ``in_ready`` low in every cycle of reset
Mid-traffic reset               ``in_ready``, ``rec_valid`` and ``ctx_valid`` low in every
                                cycle of reset, then a fresh stream offered from the first
                                cycle after release and compared in full
Rate                            with no gaps and no backpressure, no more than 2,200 cycles
                                per group in steady state
Status window                   at the end of every stream the eight registers of the lane
                                window equal the counts that ``tb/lane/status.py`` takes
                                from the vectors and the bit-exact model, and unlisted
                                offsets read 0
Status in traffic               a register read every 701 cycles: no counter goes back, and
                                the busy and bank bits of ``LANE_STATUS`` equal ``busy``
                                and ``bank_in_use`` two cycles before ``lb_ack``
Status after reset              every counter reads 0 from the first cycle after the
                                power-up and the mid-traffic reset, ``lb_ack`` stays low in
                                reset with ``lb_req`` held high
Register bus                    ``lb_ack`` high in exactly the cycle after each ``lb_req``
==============================  ===========================================================

The block of a record is not in the record. When the width is below 4,095,
the bench derives it from the end frame ``E = start + width - 1`` as
``(E + 1) // 96``, less one for a continuation segment, which ends the block
in which it is sent. On the model's own vectors this rule gave the block that
the model recorded for all 2,508 records of three test sets.

A width of 4,095 may be saturated, so its end frame is not known, and the
block must be found from the start and the well. A pulse that stays open
through a block in which its group is decoded is cut into a segment at the
end of that block, so every record is at most 192 frames wide unless a
context carried its pulse over blocks in which the group was not decoded
(skipped blocks, or a context made by hand). A record of width 4,095 is
therefore sent in the first block after its start in which the well's group
is decoded, that is the smallest block number ``b`` among the headers of that
group with ``96 * b > start``. In a lane vector set every group is sent in
every block, so the block is ``max(B, start // 96 + 1)``, with ``B`` the
first block of the set. The bench applies the general form of the rule to the
headers of the set it sends, so records of width 4,095 enter the block order
check like every other record. A record of width 4,095 for which no header of
its group qualifies fails the check, and the bench prints how many such
records it checked. ``tests/test_model.py`` checks it
against the block that the bit-exact model records, on six sets of random
contexts with starts from 300 frames ahead to 6,000 frames back (overrun
closures, segments and plain closures of width 4,095 at both chain lengths).

The steady-state rate is the mean interval between the acceptance cycles of
successive group headers over the later half of the run. The earlier half is
left out because the lane takes its first two groups at the input rate (1,096
cycles each) before its decoding sets the pace.

On a mismatch the bench prints up to six missing and six extra records decoded
into well, start, width, label, amplitudes (in 1/256), flags (``F`` fault,
``O`` overrun, ``C`` continuation, ``T`` truncated) and block, with the nearest
extra record of the same well and block under each missing one. A context
mismatch is printed with its group and word and, for a context word, with both
contexts of the well decoded field by field.

Cases
-----

Unless the table says otherwise, a case runs with 15% input gaps and 30%
random backpressure on each output.

===============  =============================================  ===========================
Case             Vectors                                        Must contain
===============  =============================================  ===========================
snr_low          low SNR, 64 wells, 4 blocks                    a pulse open across a
                                                                block boundary
snr_mid          mid SNR, 64 wells, 4 blocks                    the same
snr_high         high SNR, 64 wells, 4 blocks                   the same
continuation     ``long_pulse.py``, 32 wells, 4 blocks          a continuation segment
invalid          frames 30, 94 to 99, 191 and 250 invalid       a truncated record
ctx_invalid      block 0 context words random and not valid     a header with the context
                                                                valid bit clear
restart          groups 1, 3 and 2 restarted in blocks 2, 1     an overrun record
                 and 3
fault            blocks 1 and 2 flagged                         a fault record
bank_switch      bank 1 from block 2 on                         headers of both banks
combined         low SNR, 96 wells, 5 blocks, invalid frames,   truncated, overrun and
                 restarts, a fault and a bank switch together   fault records, both banks
dead_block       frames 96 to 223 invalid, so block 1 has no    a truncated record
                 valid frame
clamp            ``tb/lane/clamp_vectors.py``, mid SNR, 32      a metric clamp in the
                 wells, 3 blocks, ``p_init`` at 16,383          model
backpressure     snr_mid with each output taken in one cycle
                 of twenty
long_stall       snr_mid with ``rec_ready`` and ``ctx_ready``
                 low for 30,000 cycles after the first output
rate             mid SNR, 128 wells, 2 blocks, no gaps or
                 backpressure
reset            snr_high reset after 3,000 input words, then
                 a fresh low SNR stream of 32 wells, 3 blocks
reset_drain      snr_high reset once all its input is taken
                 and its outputs are still draining, then the
                 same fresh stream
lane_cut         snr_mid with ``in_open`` low for 40 cycles
                 after 672 words of group 0 (its
                 compare-select running), 40 of group 5, 1 of
                 group 10 and 1,095 of group 13, and between
                 groups 7 and 8. The rest of each cut group is
                 not sent. ``tb/lane/cut_vectors.py`` takes
                 the cut groups' records, write-backs and
                 counts out of the expected outputs
eighth_state     mid SNR, 32 wells, 3 blocks, plateaus of       every dye walking into its
                 every dye of exactly 8 frames, of 9, 14 and    eighth state, a record of
                 20 frames, one ending at frame 95 and two      each dye 8 frames wide and
                 open across a block boundary                   one wider, a pulse open
                                                                across a boundary
bank_eighth      low SNR, 64 wells, 4 blocks, bank 1 from       headers of both banks, every
                 block 2, the banks differing most in the       dye walking into its eighth
                 eighth state's transitions                     state
context_state    ``tb/lane/context_vectors.py --case state``,   at eight, a context state
                 32 wells, blocks 3 and 4, every context        beyond 35 and a truncated
                 valid with ``state_valid`` set and state 36    record
                 or 63 (28 or 31 at seven), half of them with
                 a pulse open from frame 268
wide_width       ``context_vectors.py --case wide``, 32         records of width 4,095, four
                 wells, blocks 60 and 61, open pulses that      of them segments, and an
                 started 0 to 5,000 frames back, group 0        overrun record
                 restarted in block 60, group 1 in the last
                 chain state with half its wells held in the
                 dye
after_close      ``context_vectors.py --case after``, 48        a carried pulse that starts
                 wells, blocks 70 to 72, open pulses that       after the first frame of its
                 start from ``96 * block - 1`` to 2^32 - 1,     block and leaves neither a
                 group 0 restarted in block 70, group 2 in      record nor an open pulse
                 the last chain state and held in the dye
                 to frame 40 or 130
chain_mismatch   mid SNR, 16 wells, 1 block, made with the
                 other chain length
===============  =============================================  ===========================

eighth_state and bank_eighth run only with chains of eight. The low level is
used for bank_eighth because its calls depend most on the transition costs.

A context state field of ``N_STATES`` or more must be taken as if
``state_valid`` were clear. In the compare-select this cannot be seen,
because equal start metrics decode as all zero, so context_state checks it
through the pulse former. A pulse that opens at frame 0 after such a state
is marked truncated. A five-bit field has no state beyond 31, so at seven
the case only checks that D4.4 and D4.7 are taken from the context.

In wide_width the starts lie 4,094, 4,095, 4,096, 4,097 and 5,000 frames
before the block, which gives true widths on both sides of 4,095. A start of
exactly ``96 * block`` gives a closure of width 0 and no record. chain_mismatch
must fail on the chain length check, and the bench must stop there.

after_close covers a carried ``pulse_start`` after the closing frame, which
the detector chapter (Records) defines as a closure that gives no record
while the pulse is closed all the same. The starts of each group are
``96 * block`` plus -1, 0, 1, 2, 3, 10, 47, 60, 95, 96, 97, 150, 191, 192 and
5,000, and 2^32 - 1. Group 0 is closed before frame 0 by the restart flag and
group 1 by its B3 state, so a start of ``96 * block - 1`` gives a record of
width 1 and every later start gives none. Group 2 stays in the dye to frame
40 or 130, so its pulses close inside the block or are written back open
and close in the next block, with starts on both sides of the closing frame.
The record and context comparisons then check that the lane sends no record
for these closures and writes back no open pulse. The feature counts, from
the lane input, ``records.hex`` and ``context.hex`` alone, each carried pulse
that starts after the first frame of its block and is neither the start of a
record of its well nor open in the write-back with the same start. The count
cannot tell a width of 0 from a negative width, and it misses a closure
whose start a later pulse of the same well happens to reuse. It is 34 in the
set at both chain lengths.

In the invalid case frames 94 to 99 cross the boundary between blocks 0 and
1, frame 191 is the last committed frame of block 1, and frame 250 lies in
the lookahead of block 1 and the committed frames of block 2.

Three planted faults run on copies of the snr_mid vectors and must make the
bench fail: one expected record with bit 40 flipped (its channel 0
amplitude), one expected record removed, and one expected context word with
bit 17 flipped. A fourth copy expects one fault header where there is none,
and the status window check must fail on it. With ``LANE_DUT=replay`` the
stand-in replays the unaltered set in these cases. It counts the headers,
groups and records it passes like the lane and shows the model's clamp count,
which it cannot compute.

Each eighth-state case has faulty lane models planted in copies of its
vectors. ``tb/lane/mutant_vectors.py`` decodes the lane input of the case
group by group with a faulty model and writes the records and write-back
that it gives, while the parameter banks and the input stay those of the
case. The bench must then fail on the record or the context comparison, and
the script itself fails when the faulty model gives the outputs of the case,
because the case could not catch that fault.

=================================  ==================================================  ========================
Plant                              Faulty model                                        Outputs that differ
=================================  ==================================================  ========================
eighth_state, walk_into_last       the pulse former ends a pulse when it walks from    967 records, 56
                                   position 7 into position 8                          context words
eighth_state, last_walk_edge       no edge from position 7 into position 8             66 records, 29 context
                                                                                       words
bank_eighth, bank_last             bank 1 decoded with bank 0's costs on the edges of  39 records, 24 context
                                   the eighth state (its entry, stay and exit)         words
bank_eighth, last_entry_cost       position 8 entered from B3 at the cost of           11 records, 6 context
                                   position 7                                          words
context_state, state_wrap          a context state beyond the graph taken modulo       66 records, 18 context
                                   ``N_STATES``                                        words
wide_width, width_low_bits         the low 12 bits of the true width as the record     30 records, 0 context
                                   width and the divisor                               words
=================================  ==================================================  ========================

width_low_bits also runs at seven. state_wrap does not, because at seven it
gives the outputs of the case.

With ``LANE_DUT=replay`` one more plant, plant_wide_order, moves a record of
width 4,095 in a copy of the wide_width vectors past the first record of a
later block that comes before the next record of its own well, and must fail
the block order check. The lane itself cannot be made to send records out of
block order, so the plant runs only on the replay stand-in, which sends the
records in the order of the file.

A record count is the size of the multiset difference, so a record that
changes counts twice.

The status checks were also seen to fail on the RTL itself, once, with
``det_status`` counting the restart flag as the fault flag and with bits 0 and
1 of ``LANE_STATUS`` swapped: the fault case failed with ``FAULT_GROUPS 0
expected 8`` and with a ``LANE_STATUS`` read that did not match ``busy`` in
traffic. The faults were then taken out.

Bench options
-------------

==================  ============================================================
Option              Effect
==================  ============================================================
``--dir``           vector set to run
``--seed``          seed of the gap and backpressure draws
``--gap``           probability that no input word is offered in a cycle
``--rec-stall``     probability that ``rec_ready`` is low in a cycle
``--ctx-stall``     probability that ``ctx_ready`` is low in a cycle
``--long-stall``    cycles of both ready signals low after the first output
``--reset-after``   input words taken before the mid-traffic reset
``--fresh``         vector set sent after that reset
``--throughput``    measure and check the steady-state rate
``--report``        mismatches printed of each kind, 6 by default
``--timeout``       cycle limit, by default four times 2,048 cycles per group
                    plus the long stall plus 200,000
==================  ============================================================

Results at both chain lengths
-----------------------------

Each line below is one run of ``tb/lane/run.sh`` with the bench, models and
vectors of commit c629df2. The eight-state lane is the ``rtl`` folder of
commit 661e88b, which builds at ``CHAIN_LEN`` 8 with ``PC_CHAIN_LEN``
selecting 7, exported with ``git archive`` and taken with ``LANE_RTL``. The
``rtl`` folder of commit 025fa40, which stages the pulse former's dye
selection a cycle earlier, gave the same counts at both lengths.

================================  =======  ===================  ==============================================
Lane                              Chain    Result               Notes
================================  =======  ===================  ==============================================
RTL of commit 661e88b             8        27 passed, 0 failed  19 cases, every record and context word
                                                                bit-exact, 2,063 cycles per group, the four
                                                                planted faults and the four faulty models
                                                                caught
RTL of commit 661e88b             7        21 passed, 0 failed  17 cases and the four planted faults, 2,063
                                                                cycles per group
release 1.0 (commit 9ddb44b)      7        21 passed, 0 failed  the same
release 1.0                       8        0 passed, 27 failed  every case stops at ``parameter bank has 243
                                                                hex digits, det_params_t needs 233``, and no
                                                                plant counts as caught because no record is
                                                                compared
replay stand-in, package of       8        27 passed, 0 failed
commit 661e88b
replay stand-in, release 1.0      7        21 passed, 0 failed
================================  =======  ===================  ==============================================

Before the plants had to fail a named check, the four planted faults of
release 1.0 counted as caught in the last failing run, because the bench
failed on the parameter width.

Release 1.1 fixes
~~~~~~~~~~~~~~~~~

The three new cases and two faulty models were run with the bench of commit
f045d81. Its RTL takes a context state beyond the graph as not valid and
saturates the record width. Commit 1855f11, which forms the record width
from registers, gave the same counts at both lengths. The RTL of commit fafa5eb, which does neither,
was exported and run with the same bench and vectors through ``LANE_RTL``.

======================  =======  ===================  ==============================================
Lane                    Chain    Result               Notes
======================  =======  ===================  ==============================================
RTL of commit f045d81   8        32 passed, 0 failed  22 cases bit-exact, 2,063 cycles per group,
                                                      the four planted faults and six faulty models
                                                      caught
RTL of commit f045d81   7        25 passed, 0 failed  20 cases, the four planted faults and
                                                      width_low_bits caught
RTL of commit fafa5eb   8        30 passed, 2 failed  context_state fails on 6 records that lack
                                                      the truncated flag, wide_width on records
                                                      carrying the low 12 bits of the width (904
                                                      for a true width of 5,000) and on a timeout
                                                      with 205 of 209 records
RTL of commit fafa5eb   7        24 passed, 1 failed  wide_width fails in the same way, with 220 of
                                                      224 records. context_state passes, because
                                                      its states are legal at seven
======================  =======  ===================  ==============================================

In both failing cases the model and vectors were those that the fixed RTL
then matched. chain_mismatch gave ``chain length: lane 8, vectors 7`` and
stopped after its second check in every run.

Negative width and records of width 4,095
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

after_close, plant_wide_order and the block order check with records of
width 4,095 were run with the bench, models, vectors and lane of commit
d085137, whose pulse former gives no record for a closure of width 0 or
less. The lane of commit 2792c76, which pushed a closure of negative width
with its width saturated at 4,095, was built with the same bench and run
alone on the after_close vectors of both chain lengths.

========================  =======  ===================  ==============================================
Lane                      Chain    Result               Notes
========================  =======  ===================  ==============================================
RTL of commit d085137     8        33 passed, 0 failed  23 cases bit-exact, after_close with 444
                                                        records and 594 context words, 17 records of
                                                        width 4,095 in wide_width checked for block
                                                        order, 2,048 cycles per group
RTL of commit d085137     7        26 passed, 0 failed  21 cases bit-exact, after_close with 478
                                                        records, 17 records of width 4,095 checked
replay stand-in           8        34 passed, 0 failed  plant_wide_order caught by the block order
                                                        check alone
replay stand-in           7        27 passed, 0 failed  the same
RTL of commit 2792c76,    8        11 passed, 4 failed  36 extra records of width 4,095 and no record
after_close only                                        missing, 9 of them with no header of their
                                                        group after their start, so the block order,
                                                        frame order and ``RECORDS`` checks fail too.
                                                        Every context word matches.
RTL of commit 2792c76,    7        11 passed, 4 failed  the same 36 extra records
after_close only
========================  =======  ===================  ==============================================

The start_after_close feature was also run on the wide_width vectors, which
carry no start after the block, and refused them with a count of 0.

What the bench does not check
-----------------------------

``group_done``, ``bank_in_use`` and ``busy`` have no defined behaviour in the
interface chapter, so the bench only prints how often ``group_done`` was
seen and the final values of the other two. ``LANE_STATUS`` is compared with
them, but bits 2 to 10 are only compared at the end of a stream, where they
must be 0. The bench does not require a
waiting record to stay unchanged until it is taken. It counts such changes
and prints a note, because a lost or altered record is caught by the
comparison anyway.

The parameter banks are held constant for a whole run, so a bank that
changes under a running block is not exercised. Every vector set starts at
well 0 with at most 128 wells, so high bits of the well index and the first
well index in the header are not exercised. Verilator simulates two states,
so an unknown value after reset cannot be seen here. The bench does not
measure record latency, and it runs short streams of 2 to 5 blocks, not
full-size frames.
