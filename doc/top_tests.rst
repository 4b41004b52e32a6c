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
   trace capture.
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
================  ============================================================

The short set (CI) is baseline and sensor_fault. The release set runs every
case.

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
=====================================  ====================================

Findings
--------

The runs below were made with the corner-turn engine as first committed
(``ct_engine``, ``ct_device``, ``ct_fifo``). Each case line gives the closing
counts of ``tb/top/run.py --case NAME``.

=============  ==============  ==============================================
Case           Result          Failing checks
=============  ==============  ==============================================
baseline       22 passed,      conditioning matrix not in force before the
               1 failed        first frame. All 4,804 records bit-exact,
                               worst latency 148.6 frame periods.
sdram_stall    26 passed,      matrix as above. 4,792 records bit-exact with
               1 failed        about eight times the refreshes, no SDRAM
                               timing violation.
sensor_fault   25 passed,      matrix as above, records after the recovery,
               4 failed        raw samples after the recovery, trace after
                               the reset. Frame 113 is the first committed
                               after the fault in frame 106.
sensor_stop    25 passed,      as sensor_fault. Frame 657 is the first
               3 failed        committed after the stop.
sensor_reset   23 passed,      matrix as above, raw samples and records
               6 failed        after the reset, frame map (block 1 has 102
                               valid frames and block 2 has 6), trace after
                               the reset
overrun        25 passed,      matrix as above, records of the abandoned
               2 failed        blocks. Worst latency 407.9 frame periods.
domain_resets  30 passed,      matrix as above, frame map after the sdram
               3 failed        reset, which numbers frames from 0 again.
                               Every window read completed without error.
=============  ==============  ==============================================

The netlist and four-state scripts were last run to the end with the stub in
place of the corner turn:

================  ===================  ======================================
Script            Result               Notes
================  ===================  ======================================
``netlist.sh``    17 passed, 4 failed  configuration, training and trace
                                       datagrams on the netlist. The record,
                                       status and latency checks fail without
                                       an engine.
``xcheck.sh``     26 passed, 2 failed  X on ``sdram_a_dq`` and ``sdram_b_dq``
================  ===================  ======================================

With the engine, synthesis at the bench's size gives 30,821 LUT4, 42,472
flip-flops, 76 MULT18X18D and 55 PDPW16KD, but the Verilator build of the
netlist bench had not finished after 25 minutes and was stopped, so the smoke
test with the engine is still to be run.

The sensor reset asserts about 5.8 µs after the chip select of its SPI write
falls, and the bench starts the write that much ahead of the middle of frame
120. In the last run it asserted 1,293 ns into frame 120 with 7 words in the
pixel FIFO.

These failures were seen and are left in the checks:

* A conditioning set applied between frames is in force only from the second
  frame start after the apply. The sensor settings cross with ``PUSH = 0`` and
  are asked for at ``raw_first``, and ``frame_cond`` takes ``k00`` .. ``k11``
  at ``raw_open`` of the same frame, before the copy arrives. Before the first
  frame the active matrix reads 0 (``0x3005``, ``0x3006``), and after one frame
  it reads the reset identity. The bench sends one frame with the run
  disabled, so the run starts with the applied matrix.
* After the sensor domain recovers from a sync fault or a clock stop, with the
  alignment restored, the sample lanes are misaligned. Frames are committed
  again within the ten frames (frame 113 after a fault in frame 106, frame 657
  after a stop that ended at frame 650), but no raw sample in the trace
  datagrams after the recovery matches any frame sent, and the records of
  every well differ from the model from the first frame after the gap.
* After a sensor reset through the control register in the middle of frame
  120 (sensor_reset), the status of block 0 counts 128 valid frames, although
  frame 120 was cut. Only 102 of the 128 frames of block 1 and 6 of block 2
  are committed, and raw samples after the reset match no frame sent.
* In the overrun case block 0 reports overrun with no skipped group and
  block 1 overrun with 10 groups skipped per lane. Well 0, whose group is not
  skipped, gets a record from frame 92, 100 frames wide, label 0, no flag,
  which the model does not call.

* The four-state run shows X on ``sdram_a_dq`` and ``sdram_b_dq`` from the
  end of the SDRAM initialization on. ``sdram_ctrl`` drives the bus whenever
  no read is due (``core_oe``), with ``core_dq``, which has no reset and
  holds X until the first write burst.
* Trace capture stops after every sensor-domain reset, so a sync fault or a
  clock stop ends the raw traces until you write the list length again. Its
  list length (``0x6400``) is a sensor-domain register that the reset clears
  to 0, and a length of 0 stops the capture.

What it does not check
----------------------

* Clock drift. The PLL model has no input period of its own, so every clock
  is nominal.
* Raw trace datagrams of more than eight wells, and trace flags.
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
