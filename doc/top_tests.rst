Top-level testbench
===================

The top-level testbench (``tb/top/tb_top.sv``) simulates the whole image,
``top`` with every unit, on short frames of 192 columns by 2 rows (384 wells,
six tile columns per lane). It drives the image only through its pins, with
the project's models around it:

==========================  ===================================================
Model                       Role
==========================  ===================================================
``sensor_tx``               sensor tile: seven skewed LVDS lanes, training,
                            framing codes, clock stop
``sdram_model`` (twice)     SDRAM A and B with timing checks and random
                            initial contents
``spi_master``              board microcontroller on the register port
``rgmii_rx``                host: preamble, FCS, Ethernet, IPv4 and UDP checks
ECP5 models                 ``tb/models/ecp5_*.sv`` in place of the cells
==========================  ===================================================

The reference is the top-level model (``model/toplevel.py``). For every case
it writes the raw samples of each frame and well, the conditioning settings,
the two detector parameter sets and the expected records. After the
simulation it recomputes the expected records from the frames that the image
really committed.

Running it
----------

You run the short set with ``tb/top/run.py`` and the long set with
``tb/top/run.py --set release``. ``--case NAME`` runs one case and can be
repeated. ``--rtl FILE`` builds with ``FILE`` in place of the RTL file of the
same name, which is how a planted fault is tried. The runner builds the bench
with Verilator into ``build/top_tb``, prints every check as it goes and ends
with ``N passed, N failed``. It exits non-zero on any failure, when a tool is
missing, when a build fails, or when a simulation ends without its closing
line.

``tb/top/sources.sh`` gives the sources: ``flow/rtl.f`` and the corner turn
from ``rtl/cornerturn`` once ``ct_engine`` is there. Without it the script
falls back to a stub in ``build/top_tb`` that accepts nothing, with which only
the configuration, training and trace checks can pass.

Bench parameters
----------------

=======================  ==========  =========================================
Parameter                Value       Reason
=======================  ==========  =========================================
``COLS``, ``ROWS``       192, 2      smallest frame the receiver and the
                                     corner turn accept
``SDRAM_INIT_WAIT``      300         the model's power-up wait is 296 cycles
``MONITOR_WINDOW``       512         count 48 at 150 MHz, good from 45 to 51,
                                     eight good windows take 82 µs
``POR_CYCLES``           16
Frame period             800 slots   16 µs, so recovery after a fault can be
                                     counted in frames (about five periods of
                                     good windows)
=======================  ==========  =========================================

The PLL model derives its outputs from a nominal 50 MHz input, so the bench
runs every clock at its nominal frequency. The sensor lanes carry the skews of
the sensor path testbench (0.2 to 5.1 bits), and the bench writes the tap
that centres each lane.

Sequence
--------

Every case runs the same sequence:

#. Read the ID register and write and read back the scratch register over SPI.
#. Write the Ethernet addresses, ports, a flush time of 5 µs and the enable
   bit, and release the PHY reset through the MDIO window.
#. Write the conditioning matrix and shift, and apply them.
#. Write parameter set 1 into the shadows and apply it, then set 0. The
   first apply fills bank 1 and the second bank 0, so each bank holds the set
   of its own number and bank 0 is in force.
#. Write the lane taps, send TRAIN until the sequencer has released the sensor
   domain and the lanes have had 20 µs to lock, and check that the receiver is
   trained and aligned and has saved its alignment.
#. Write the column offsets and read one back, and select eight wells for
   trace capture, or the first N wells of the frame with ``+trace_wells=N``.
#. Send one frame with the run disabled, which the corner turn drops, and
   check that the applied conditioning matrix was in force for it.
#. Set run enable, run start and trace enable, wait until the corner turn has
   finished its context sweep, and send the frames of the case.
#. Wait for the status datagram of every block that the model expects, or for
   the latency limit past the last block.

Checks
------

Every datagram that reaches the host model is taken apart as it arrives.

=================================  ==========================================
Check                              Rule
=================================  ==========================================
register port                      every access answers with status 0,
                                   except where a case expects an error
training                           trained, aligned and alignment saved
trace                              every sample of every trace datagram is
                                   the raw value sent for that well and frame
trace flags                        a datagram shorter than the selection
                                   carries bit 2. The datagrams with each
                                   flag bit are counted and printed, and the
                                   items and flags of each go to the run log.
link                               no bad FCS, no error symbol and no header
                                   fault in ``rgmii_rx``
datagram headers                   magic, version, item counts and sizes
                                   agree, and sequence numbers run on without
                                   a gap
status                             one status datagram per block, blocks in
                                   order, at least as many as the model
                                   decodes
records                            per well, the records received equal the
                                   model's records in frame order, bit for
                                   bit. The order across wells is free.
latency                            every record arrives within 500 frame
                                   periods of the end of the last frame it
                                   covers
SDRAM                              no timing violation and no lost contents
                                   in either model
frame map                          the frames that the image committed are
                                   the stimulus frames of the same number,
                                   less the nominal losses and up to 15 more
                                   after each sensor event. The count of every
                                   block must match its status word 1.
conditioning                       the applied matrix is active from the
                                   first frame after the apply and at the end,
                                   and the offset table still holds what was
                                   written
=================================  ==========================================

The runner replays the model with that frame map, the bank of each block from
its status, and a restart in the next block for every group that a status
reports as skipped. The model decodes an abandoned block whole, so a well of a
skipped group is compared only over records that end before that block.

The latency of a record is measured from the nominal end of its last frame,
``start + width - 1``, where frame ``n`` ends ``(n + 1)`` frame periods after
frame 0 started. Frame numbers advance in real time, so this holds across a
sensor stop. At 500 frames per second the limit is the one second of the
requirements.

Cases
-----

================  ============================================================
Case              Stimulus and extra checks
================  ============================================================
baseline          320 frames at mid SNR, three full blocks, and the end of the
                  run released by the frame watchdog
sdram_stall       as baseline, with one more refresh owed by each controller
                  every 130 cycles, eight times its own rate. The bench
                  forces the controller's refresh timer two counts short of
                  the interval for one cycle, because Verilator cannot set a
                  parameter two levels down.
sensor_stop       sensor clock stopped for 500 frame periods at frame 150,
                  then 250 more frames and the end of the run. Calling must
                  resume within ten frames of the first frame after the stop.
sensor_fault      line start code in the middle of frame 106 (block 1, frame
                  96k+10). Calling must resume within ten frames of the next
                  frame.
sensor_reset      sensor domain reset through the control register in the
                  middle of frame 120, with the level of the pixel FIFO
                  logged. The next frames are compared bit for bit.
overrun           the record path held off for 300 frame periods, so the
                  record FIFOs fill, the lanes stall and the writer overruns
                  the blocks they hold
domain_resets     the sensor, sdram, eth and det domains reset through the
                  control register one at a time, 40 frames apart, from frame
                  110. After each write the bench reads that domain's window
                  four times (``0x3000``, ``0x7000``, ``R_ETH_CTRL`` for eth,
                  which has no window, and ``0xA000``). Every read must
                  complete, and the distance from the release to the first
                  access that reaches the unit is printed. One cut frame at the
                  host is allowed for the eth reset.
link_load         320 frames at the worst record density with every well of
                  the frame selected for trace, at a frame period of 2,000
                  slots. Every trace datagram must hold all 384 samples with
                  no flag, the trace must cover every frame from the first
                  traced one to the last once, and each lane's running record
                  index must run from 0 without a gap or repeat. The record
                  density and the link use are printed.
================  ============================================================

The short set (CI) is baseline and sensor_fault. The release set runs every
case.

In link_load the whole bench frame is selected, because it holds 384 wells,
fewer than the 1,024 of the specification. Each frame therefore gives one
trace datagram of 384 samples, 1,234 bytes on the wire. Each lane decodes
its 12 groups of a bench block in 12 x 2,063 cycles at 87.5 MHz (283 µs). The
density per well and frame is that of the full size, so the records come at
the full-size rate of about 700 Mb/s on the wire while the lanes decode. At the
usual period of 800 slots the trace alone would take 617 Mb/s and the link
would be over-subscribed in every decode burst. At 2,000 slots (40 µs) the
trace takes 247 Mb/s, and the link runs near 1 Gb/s through each burst.

The mid-SNR generator has no rate setting and averages 0.0392 pulses per well
and frame, which is 19.6 per well per second at 500 frames/s. Seed 27 gave
the most pulses of seeds 1 to 40, and its 4,877 records over 320 frames are
0.0397 per well and frame (19.84 per second). The case is therefore 0.8%
below the worst case of 20 pulses per well per second. The full-rate run of
the network chapter offers exactly 20.

Netlist smoke test
------------------

``tb/top/netlist.sh`` synthesizes the top level at the bench's frame size
with ``synth_ecp5`` and writes the netlist as Verilog. It then builds the same
bench with ``NETLIST`` defined, which instantiates ``top`` without parameters
and drops the few hierarchical references of the fault cases, and runs the
``netlist`` case. That case is the baseline stimulus cut to 40 frames at a
frame period of 400 slots, so it decodes one block and its end-of-run block.

The netlist cells are simulated with the Yosys ECP5 cell library
(``cells_sim.v``) for LUTs, flip-flops, carry chains and distributed RAM, and
with the project's models for PDPW16KD, the PLL, the DDR cells and the LVDS
input path. Two cells need models of the bench's own:

* DP16KD, because the library declares it without a body.
  ``tb/top/ecp5_dp16kd_sim.sv`` models equal port widths of 1 to 36 bits, the
  byte enables in the low address bits, the three write modes and the output
  register. At 36 bits it writes on port A and reads on port B, as the Yosys
  block RAM mapping uses it.
* MULT18X18D, because synthesis infers multipliers with unregistered stages
  that the sensor model does not cover. ``tb/top/ecp5_mult_sim.sv`` bypasses
  or registers each stage on CLK0.
``tb/top/trim_params.py`` removes the parameters that a model does not
declare (``INITVAL_*`` and the like) from the netlist copy.

Four-state run
--------------

``tb/top/xcheck.sh`` exports the elaborated RTL with Yosys (``proc``, no
optimization) and runs it in Icarus with ``tb/top/tb_xcheck.sv``. Flip-flops
have no initial value in the export, so any register that a reset misses
stays X. The bench runs the clocks, leaves 40 µs for the power-up reset, the
PLLs and the SDRAM initialization, and then samples every output on both edges
of the ctrl clock and on every sensor clock edge for 60 µs. It reads the ID
register and releases the PHY reset over SPI in that window, so the register
port drives its data pin. A data bus (``sdram_*_dq``, ``phy_mdio``) may float
(Z) but never be X. Every other output must be 0 or 1 throughout.

Both scripts read the primitives as the full synthesis does and take their
sources from ``tb/top/sources.sh``, like the Verilator bench. That script
prints ``flow/rtl.f`` with the corner turn added, or the file list named by
``TOP_RTL_LIST`` when you try a changed design.

Planted faults
--------------

A check that never fails proves nothing, so each was seen to fail once on a
planted fault:

=====================================  ====================================
Plant                                  Result
=====================================  ====================================
trace capture swaps the two channels   ``FAIL trace: 2560 samples`` and no
of the raw sample (one line in a copy  trace frame matches a frame sent
of ``trace_capture.sv``, given with
``--rtl``)
``det_record`` flips label bit 0 of    ``FAIL netlist: 660 records against
every record 5 frames wide (one line   660 expected, 46 wells differ``, each
in a copy of ``det_record.sv``)        first difference in the label only
the packetizer sets trailer bit 1 on   ``FAIL link_load: 320 trace datagrams
every trace datagram and starts lane   of 384 wells, 320 short or flagged``
1's running index at 1 (two lines in   and ``FAIL link_load: lane 1 record
a copy of ``rec_packetizer.sv``)       indices 0..2414 each once``, while
                                       every record still compares equal
=====================================  ====================================

Findings
--------

Each line gives the closing counts of ``tb/top/run.py --set release`` on a
clean worktree of commit a048967 (183 passed, 2 failed in all).

=============  ================  ============================================
Case           Result            Notes
=============  ================  ============================================
baseline       18 passed         every record bit-exact, worst latency
                                 148.6 frame periods
sdram_stall    18 passed         about eight times the refreshes, no SDRAM
                                 timing violation
sensor_fault   18 passed         calling and trace resume with frame 113
                                 after the fault in frame 106
sensor_stop    18 passed         calling and trace resume with frame 657
                                 after a stop of 500 frame periods
sensor_reset   18 passed         reset in the middle of frame 120, cut frame
                                 dropped, later frames bit-exact
overrun        18 passed         abandoned groups restart, every record
                                 bit-exact including the skipped groups
domain_resets  26 passed,        after the sdram reset the frame numbering
               2 failed          starts again at 0: the status datagram of
                                 block 0 comes twice and the replay finds no
                                 frame map, so records are not compared
=============  ================  ============================================

link_load was run alone (``tb/top/run.py --case link_load``) on commit
716f689 and ended ``31 passed, 0 failed``. Its 4,877 records were bit-exact
with a worst latency of 135.8 frame periods, its 320 trace datagrams each held
384 samples with no flag, and the link carried 1,000 Mb/s at the most over
200 µs, so the decode bursts fill it.

These faults were found by the bench and fixed in the design: conditioning
settings one frame late, sample lanes misaligned after a sensor restart
(delay taps not restored), trace selection lost at a sensor reset, the SDRAM
data bus unknown before the first write, a stale context read when owed
write-backs spanned two blocks, and write-backs lost for good after a det
reset. The bench itself had written run start along with a domain reset,
which restarted the frame numbering, and had searched trace datagrams only
up to the count of frames sent, which a clock stop leaves behind the frame
index.

The netlist smoke test (``tb/top/netlist.sh``) on commit 20a92c5 ended
``26 passed, 0 failed``: 660 records over 40 frames bit-exact, worst latency
164.8 frame periods, in 46 minutes of wall time, most of it the Verilator
build. The four-state run (``tb/top/xcheck.sh``) on the same commit ended
``26 passed, 2 failed``: every output but the two SDRAM data buses is free of
unknown values after reset.

What it does not check
----------------------

* Clock drift. The PLL model has no input period of its own, so every clock
  is nominal.
* Trace flag bits 0 and 1. link_load checks that no flag is raised under
  load, and sensor_fault sees bit 2. The full-rate run of the network
  chapter raises bits 1 and 2 on purpose.
* Trace datagrams of more than one part. The bench frame holds 384 wells,
  fewer than the 480 of a part.
* Bank switches of the detector parameters in mid-run.
* The MDIO master beyond the PHY reset bit.
* Records after an sdram reset. The reset numbers frames from 0 again, which
  the frame map of the runner does not follow, so domain_resets compares no
  record.
* Register reads while a domain is in reset. Every read of domain_resets
  reached its unit after the release, between 310 and 532 unit cycles late.
* An access in the very first cycle after a domain reset ends. A reset
  requested by register ends about 2 µs after its write, and the next SPI
  access cannot reach the unit sooner than about 4 µs after the write, so the
  bench reports the distance it reached instead.
