Detector lane
=============

``det_lane`` decodes one group of 16 wells over a 128-frame block with the
arithmetic of the detector chapter, and does so as a three-stage group
pipeline on the det clock (87.5 MHz). While the compare-select works on group
``g``, the traceback walks group ``g-1`` and the pulse former turns group
``g-2`` into records and context words. A loader in front of the pipeline
takes the input stream of the interface chapter and stores each group in one
of three slots.

=====================  ==================  ===================================================
Module                 Stage               Function
=====================  ==================  ===================================================
``det_lane``           loader, scheduler   input routing, header copies, class means, group
                                           counters, block RAMs
``det_acs``            compare-select      emission (five ``det_emit``), add-compare-select,
                                           normalization, survivor words
``det_traceback``      traceback           walks the survivor bank from frame 127 to 0 and
                                           commits frames 0 to 95
``det_pulse``          pulse former        pulses, baseline and gain tracking, context
                                           write-back
``det_record``         pulse former        record queue, amplitude divider, record output
``det_sdp_ram``                            simple dual-port block RAM, optional output
                                           register
``det_status``         all                 status counters and the local register bus
=====================  ==================  ===================================================

All ports are in the det domain. ``rst_n`` resets the lane asynchronously and
must be released synchronously. ``in_ready`` stays low during reset and in
the first cycle after it.

Loader
------

The loader registers each accepted word with its ``in_kind`` and routes it
in the next cycle, so the input handshake drives a single register and the
loader's enables come from that register. The first header word after the
previous group's 1,024th sample word opens a group. H0 and H1 are stored per
slot for the pulse former, H2 to H5 form the frame valid mask, and in the
second cycle after H1 is accepted the lane copies the parameter bank that H1
bit 18 selects. Context words go to the context RAM and, as they arrive, into
the class-mean unit. Sample words go to the sample RAM at
``{slot, frame, pair}``.

The class-mean unit latches the baseline and gain of a well when its second
context word arrives (or ``init_baseline`` and ``init_gain`` when H1 bit 24 is
clear), and then forms the four dye means in four cycles with two multipliers.
It keeps up with one context word per cycle. When the means of well 15 are
written the group is ready for the compare-select.

A new group is accepted only when the compare-select has started the previous
one and a slot is free, which is when the pulse former has written back the
group three before it. Otherwise ``in_ready`` is low between groups, and it is
low for at least two cycles after a group's last sample word. Within a group
``in_ready`` stays high. It is driven from registers only.

When ``in_open`` falls while a group is open, the group is cut (see the
interface chapter, Lane input). The loader closes it as if its last sample
word had arrived and marks its slot, and it counts as ready for the
compare-select even when its contexts are incomplete. The cut group then
passes through the pipeline like any other, so the group counters stay in
step, but every frame of it that the compare-select issues after the cut is
taken as invalid, and the pulse former pushes no record of it and drops its
write-back, taking the 66 words at one a cycle. A cut group therefore costs
the lane at most one group time, and it counts as held until then. It is
counted in ``GROUPS_LOADED`` and the header counters when its H1 was taken,
and never in ``GROUPS_DONE`` or ``RECORDS``.

Compare-select
--------------

The compare-select issues one well-step per cycle in frame-major order (frame
0 wells 0 to 15, then frame 1). Wells are issued in pairs because one sample
word holds two wells. The even well reads the word and the odd well follows
in the next cycle from a held copy. An even well waits until the loader has
written its word, so the compare-select can run while samples still arrive.

=========  ==========================================================================
Stage      Work
=========  ==========================================================================
0          step issued, sample RAM address
2          sample word and class means, emission pipeline starts
2 to 8     ``d``, second moments, quadratic terms, sum, shift, clamp of five classes
5          metric and ``best`` read (or the start-of-block metrics at frame 0)
6          candidates ``m[p] + t(p, s)``
7          first-minimum select, survivor bits
8          ``raw = chosen + e[class]``, survivor word written in the next cycle
9 to 11    minimum tree with argmin over ``N_STATES``, two levels per stage
12         ``min(raw - mn, 16383)`` and ``best`` written back
=========  ==========================================================================

A well is issued again 16 cycles after its previous step at the earliest, and
its metrics are written back 7 cycles after they are read. The loop therefore
closes with 8 cycles to spare, and gaps in the issue only add to that. The
metrics of the 16 wells sit in distributed RAM (16 words of ``N_STATES`` x 14
bits, 36 x 14 at L = 8).

An invalid frame writes the survivor marker with the ``best`` of the previous
frame and writes zero metrics. The detector chapter keeps the metrics, but the
next valid frame sets them to zero anyway, so the two give the same results.

Block RAMs
----------

===============  ===================  ========  ==============  ==============  ======
RAM              Words x bits         Output    Written by      Read by         DP16KD
===============  ===================  ========  ==============  ==============  ======
sample           3 x 1,024 x 32       register  loader          compare-select  6
                                                                and pulse
                                                                former
context          3 x 64 x 32          register  loader          pulse former    1
survivor         2 x 2,048 x 4L+4     latch     compare-select  traceback       8
committed state  2 x 2,048 x S+1      register  traceback       pulse former    2
===============  ===================  ========  ==============  ==============  ======

The sample and context RAMs hold three slots, and the survivor and committed
state RAMs two banks. Here L is ``CHAIN_LEN`` and S is ``STATE_W``. A
survivor word is the 3 + 4L-bit survivor field with bit 3 + 4L as the
invalid marker (36 bits with the marker at bit 35 at L = 8). A committed
state is S + 1 bits with bit S set for INVALID (7 bits and bit 6 at L = 8).
Only frames 0 to 95 of a committed bank are written.

The compare-select and the pulse former share the read port of the sample RAM.
The compare-select reads only on even steps, so it never reads in two
consecutive cycles, and the pulse former issues its own even step in a cycle
in which the compare-select does not read. Each reader registers the word in
the cycle it arrives, so a later read by the other cannot disturb it.

Slots and banks follow the group number. Group ``g`` uses slot ``g mod 3`` and
bank ``g mod 2``. The stages start a group under these conditions.

================  ===================================================================
Stage             Starts group ``g`` when
================  ===================================================================
loader            the compare-select has started ``g-1`` and the pulse former has
                  written back ``g-3``
compare-select    the class means of ``g`` are ready, ``g-1`` has left its pipeline,
                  and the traceback has finished ``g-2`` (survivor bank free)
traceback         ``g`` has left the compare-select pipeline and the pulse former has
                  finished the steps of ``g-2`` (committed bank free)
pulse former      the traceback has finished ``g`` and ``g-1`` is written back
================  ===================================================================

Traceback
---------

The traceback walks the survivor bank of its group from frame 127 down to
frame 0, interleaved over the 16 wells, one step per cycle. Each well's
cursor is held in distributed RAM and starts from the final ``best`` that the
compare-select left for the well. It is read in the cycle after the survivor
word is registered and written one cycle later, well inside the 16 cycles
before the same well comes round again. A marked word commits INVALID and
loads its restart state. The value 3 of a Dk.L field (L = ``CHAIN_LEN``) is
never written and is traced to B3.

Pulse former
------------

The pulse former first reads the 64 context words of its group and sets up
each well (64 cycles). It then walks frames 0 to 95 in pairs of wells like
the compare-select, with the state of each well in distributed RAM. Stage 2
reads the committed state, sample and well state, stage 3 makes the pulse
decisions of the detector chapter, stage 4 pushes a record, stage 5 updates
the baseline, and stages 4 to 9 form the gain estimate and update. The well
state is written back in stage 9, 7 cycles after it is read. The end-of-block
segment and the fault rule are applied in the step of frame 95, the overrun
closure in the step of frame 0.

A closed pulse goes into a 16-entry queue as start, width, label, the two sums
and the two baselines at closing. A step is issued only when the queue has
room for every step in flight, so the queue never overflows. The divider
takes one queued pulse at a time and forms both mean amplitudes with a
restoring division of two quotient bits per cycle, so a record takes 14
cycles before it waits for ``rec_ready``.

After the last step the 66 write-back words leave on ``ctx_data``:
``{14'b0, first well}``, the block number, then four words per well.
``ctx_first`` marks the first word and ``group_done`` pulses for one cycle
when the last word is taken.

Stalls
------

When ``rec_ready`` stays low the queue fills and the pulse former stops
issuing. Its group is then not written back, so the loader keeps its slot and
drops ``in_ready`` at the next group boundary. The traceback and the
compare-select stop in turn at their next group start, because the committed
and survivor banks are not released. When ``ctx_ready`` is low the same
happens from the write-back onwards. No data is dropped in either case, and
the lane resumes at full rate when the outputs are taken again.

Throughput and latency
----------------------

In steady state a group takes 2,063 cycles: 2,048 well-steps, 12 cycles for
the last step to leave the compare-select pipeline, and 3 cycles of handover,
one of which registers the start decision. This was measured in the testbench's rate case (every input
word offered, every output taken). It gives 86.9 M well-steps per second at
87.5 MHz, against the 65.5 M that one lane must make.

In the rate case about 5,870 cycles (67 µs) pass from the acceptance of the
first group's first header word to its ``group_done``. The group spends about
one group period each in the compare-select, the traceback and the pulse
former, after the loading of its header and contexts. Its records leave while
the pulse former works on it, from about 4,300 cycles after the first header
word.

The pulse former needs 64 + 1,536 + 9 + 66 cycles per group when records are
sparse. The divider adds no time while records arrive less often than once per
14 cycles on average, which the 16-entry queue smooths. A group with more
records than that makes the pulse former, and then the lane, slower.

Parameter banks
---------------

The lane reads ``params0`` and ``params1`` only in the second cycle after a
header's H1 is accepted, and keeps its own copies for the rest of the group (the
compare-select fields until the compare-select starts the next group, and the
tracking fields per slot until the write-back). A bank therefore only needs
to be stable in the second cycle after a header selecting it is accepted. No timing
exception relies on this, because the copies are ordinary registers.
``bank_in_use`` is the bank of the group in the compare-select stage and
changes when that stage starts a group.

Status registers
----------------

Each lane answers on the local register bus of the interface chapter
(``lb_req``, ``lb_addr``, ``lb_ack``, ``lb_rdata``). Lane 0 is window 8
(bus addresses 0xA000 to 0xAFFF) and lane 1 is window 9 (0xB000 to
0xBFFF). Every register is read only. A write is acknowledged and has no
effect, and an offset that is not listed reads 0. ``lb_ack`` follows each
``lb_req`` by one cycle and stays low while ``rst_n`` is low.

=======  ========================  =========================================================
Offset   Name                      Contents
=======  ========================  =========================================================
0x000    ``LANE_STATUS``           lane state, below
0x001    ``GROUPS_LOADED``         group headers taken (one per H1)
0x002    ``GROUPS_DONE``           groups decoded and written back (``group_done`` pulses),
                                   not those cut at an sdram reset
0x003    ``RESTART_GROUPS``        groups whose header had the restart flag (H1 bit 25),
                                   that is groups the corner turn skipped or lost before
0x004    ``FAULT_GROUPS``          groups whose header had the block fault flag (H1 bit 26)
0x005    ``CONTEXT_ONLY_GROUPS``   groups with an all-zero frame mask (context-only passes)
0x006    ``RECORDS``               records taken on ``rec_valid`` and ``rec_ready``
0x007    ``METRIC_CLAMPS``         well-steps of valid frames in which the normalization
                                   clamped at least one metric to 16,383
=======  ========================  =========================================================

Offsets 0x001 to 0x007 are 32-bit event counters. They count up by one per
event, wrap from 2^32 - 1 to 0, and are cleared by the det reset (``rst_n``)
and by nothing else. To follow a rate you read a counter twice and take the
difference modulo 2^32. ``RECORDS`` wraps after about 37 minutes at the
record rate of the requirements, the group counters after more than a day.
Each event is registered once before it is counted, so a counter shows an
event two cycles after it happens.

=====  =================  ================================================================
Bits   Field              Meaning
=====  =================  ================================================================
0      ``busy``           the lane holds a group in any stage or a record in its queue
1      ``bank_in_use``    parameter bank of the group in the compare-select
2      loader             a group is being loaded
3      compare-select     the compare-select is issuing well-steps
4      traceback          the traceback is walking a group
5      pulse former       the pulse former is working on a group
6      record output      the record queue or the divider holds a record
10:8   groups held        groups taken and not yet written back, 0 to 3
=====  =================  ================================================================

``LANE_STATUS`` is sampled one cycle before the answer, so bits 0 and 1
show ``busy`` and ``bank_in_use`` as they were two cycles before
``lb_ack``. A lane is idle when the word reads 0 apart from bit 1.

The lane has no error flag of its own. The record queue cannot overflow
(see Pulse former), and a restart or fault header is a condition of the
input that the lane handles as the detector chapter says. Such groups are
counted in ``RESTART_GROUPS`` and ``FAULT_GROUPS``.

A clamp means that some state lies more than 16,383 above the best one. The
count is 0 on every vector set of the lane testbench that uses the models'
parameter sets. It is not 0 when ``p_init`` is close to 16,383, because every
state but the context state then starts at ``p_init`` and some of them are
still that far above the best state after the first frame.

Choices where the interface is silent
-------------------------------------

* The reserved bits of an incoming context are ignored and written back as 0.
* When no pulse is open, the pulse fields of a written-back context are 0.
  When the committed state of frame 95 is INVALID, ``state`` is 0.
* The width field and the divisor saturate at 4,095. Wider pulses only
  arise from a context that several skipped blocks left behind. Which
  closures give no record is defined in the detector chapter, Records.
* A context ``state`` of ``N_STATES`` or more counts as ``state_valid``
  clear, for the initial metrics and for the pulse former's ``prev``.
* The fault flag of an overrun closure is that of the pulse or of the block
  being decoded, as for every other record.

Resources
---------

Out of context (Yosys ``synth_ecp5``, nextpnr-ecp5 for the LFE5U-85F-8BG381)
the eight-state lane uses the figures below (run 15 of the record Detector lane
out of context, commit 7abe9d4). It meets 116.7 MHz on placement seeds 1, 3 and
4 (120.9 to 127.0 MHz), and on seed 2 the static placer did not converge.
Release 1.0's seven-state lane used 14,433 LUT4 and 10,103 flip-flops with the
same block RAM and multipliers. Run 16 of that record (commit 57cee8f), which
drops closures of negative width, used 44 LUT4 more with the same other
counts and met 116.7 MHz on seeds 1, 3 and 4 (123.4 to 125.5 MHz), and on
seed 2 with the heap placer (126.9 MHz).

===============  ======  ====================================================
Resource         Used    Notes
===============  ======  ====================================================
LUT4             15,311  including carry and distributed RAM
Flip-flops       10,871
DP16KD           17      sample 6, survivor 8, committed 2, context 1
MULT18X18D       35      emission 30, class means 2, gain tracking 3
Distributed RAM  356     metrics, class means, well states, record queue,
                         cursors
===============  ======  ====================================================

The lane takes more block RAM than the 12 per lane of the EBR budget in the
image architecture (Budgets), because the sample RAM must hold three groups
(loader, compare-select and pulse former) and the committed states need a
bank pair of their own. It also takes more LUTs than the 11,500 per lane of
the requirements' estimate.
