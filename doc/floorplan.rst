Floorplan
=========

The die of the LFE5U-85F is 127 tiles wide and 96 high, with row 0 at the
top. Block RAM rows sit at rows 22, 46, 70 and 82 and multiplier rows at 10,
34 and 58. The pins fix where each interface enters: the sensor on the left
edge above the middle (bank 7), SDRAM A on the top edge (banks 0 and 1),
SDRAM B on both side edges below the middle (banks 6 and 3), and the PHY and
the microcontroller on the right edge above the middle (bank 2).

Regions
-------

``flow/floorplan.py`` runs before placement and holds the two units that
meet their pins beside their banks, and the calibration below the sensor
region. The rest of the design, the lanes, the corner turn and the control
unit among it, is placed freely.

==================  ====================  ==============================================
Unit                Columns, rows         Reason
==================  ====================  ==============================================
sensor path, trace  1 to 50, 2 to 55      beside bank 7 and the sensor clock
network             60 to 124, 2 to 50    beside bank 2 and the PHY clocks
calibration         1 to 90, 56 to 93     below the sensor region and apart from it:
                                          its 54 block RAMs in the RAM rows 70 and 82,
                                          its two multipliers in row 58 and its LUTs;
                                          its flip-flops are placed freely
==================  ====================  ==============================================

The calibration region holds the calibration's block RAMs, multipliers and
LUTs (``TRELLIS_COMB`` and ``TRELLIS_RAMW`` cells), but not its flip-flops.
A region also takes free cells, and at 87% of the logic cells the placer fills the
calibration region with cells of other clocks, which are legalised first.
nextpnr holds every flip-flop of a logic tile to one clock and one LSR net, so
a held calibration flip-flop (sensor clock, one of four reset nets) then
found no tile, and the static placer's strict legalisation ended on only one
of nine seeds of commit e0b344f that reached it (run record *Release 1.2
with registered handshakes*). With the flip-flops free, four of four seeds
of commit cd8e749 legalised (run record *Release 1.2 closure with the
sensor copy mend*), but on the one seed that routed 261 of the 3,954 free
flip-flops were placed outside the region, some of them across the die,
and the sensor clock reached 80.43 MHz against 150.01. With only the block
RAMs and multipliers held, the placer's estimate of the sensor clock fell
by a fifth to a third on six seeds, because the calibration's logic was
then placed away from its block RAMs. No calibration floorplan tried so far
both legalises and keeps the sensor clock.

The regions do not overlap. Where the calibration region overlapped the
sensor region (rows 52 to 60 or 40 to 60), the static placer's strict
legalisation did not end on most seeds, and a calibration region without a
multiplier row can never be legalised (run record *Release 1.2 reset
copies*).

Release 1.1 also held each lane in one half of the die and the calibration
in the lower-left quadrant. The release 1.2 image fills 85% of the logic
cells, and with those regions the static placer's strict legalisation failed
or did not end on every seed tried (run records *First placements of the
release 1.2 image* and *Release 1.2 closure*). With the sensor and network
regions alone and two placer threads every seed placed, but the calibration
spread over the die. With the three regions above the strict legalisation
ended on about half of the seeds (run record *Release 1.2 reset copies*).
nextpnr holds all flip-flops of a logic tile to one clock and one LSR net,
and the netlist then had 195 synchronous reset nets, many on a few flops
each. ``flow/synth_map.ys`` now maps synchronous resets into logic, so only
the asynchronous resets use LSR; with that, three of five seeds left the
strict legalisation at once (run record *Release 1.2 with early compares
and synchronous resets in logic*).

A cell belongs to a region by the instance path of its unit, never by the
signal it was named after. ``flow/synth.tcl`` marks the unit modules with
``keep_hierarchy``, so ``synth_ecp5`` optimizes and maps each unit on its
own, and flattens the design only after synthesis. Every cell name then
begins with the instance path of its unit (``g_lane[0].detector.``,
``sensor_path.``, ``network.`` and so on). The unit modules are those of the
resource table: ``sensor_phy``, ``sensor_port``, ``sensor_datapath``,
``sensor_link_test``, ``frame_cond``, ``sensor_ctrl``, ``calib``,
``trace_capture``, ``ct_engine``, ``sdram_ctrl``, ``det_lane``, ``net_top``
and ``ctrl_core``.
A change inside one unit therefore leaves the cells of every other unit, and
the regions they fall in, as they were.

Keeping the units apart costs little. With the design files of release 1.0,
``make synth`` at commit f4dbc80 gives 36,767 LUT4, 6,193 CCU2C and 47,277
flip-flops, against 36,412, 6,095 and 47,120 when the whole design is
flattened before synthesis (run record *Regions by unit hierarchy*).

Only fabric cells are constrained (``TRELLIS_COMB``, ``TRELLIS_FF``,
``TRELLIS_RAMW``, ``DP16KD`` and ``MULT18X18D``). I/O registers and clock
cells are placed with their pins.

Cells that the packer binds together must share a region, because the
static placer's strict legalisation searches for ever for a site that
satisfies two regions that do not meet. Two rules cover this:

- Every cell of a carry chain takes the region of the chain. The packer adds
  feed-in and feed-out cells (``$nextpnr_CCU2C_*``) that carry no instance
  path.
- A flip-flop whose ``DI`` is driven by a LUT or carry cell in another region
  is released from its own region. The packer pairs such a flip-flop with its
  driver, and the pair then follows the driver.

A reset that spans regions has its root held in place. When a free LUT or
flip-flop drives the ``LSR`` pins of cells in two or more regions, and at
least nine tenths of those pins lie in regions, it is held in a box of 5 by 5
tiles at the centre of the rectangle that encloses those regions, so its
longest route is as short as the regions allow. A root with more free loads
is left to the placer, because the regions do not tell where its other loads
are. The ctrl reset's inverter is such a root, with 2,233 of its 2,786 loads
free (the seeds of commit 5bfb979). The sensor and eth resets have no such
root: each unit takes a copy of its own (clock chapter, Resets), which the
placer puts beside the unit's cells. With one released reset per domain the
routes from it to the calibration, outside the sensor region, and across the
network region limited the sensor and eth clocks (run record *Release 1.2
closure*).

The script prints each region's cell count, the chain cells it added, every
flip-flop it released and every reset root it holds.

Without any region the placer spread the two lanes over most rows and
interleaved them, and the sensor path reached from the left edge to column
118 (runs/02-first-full-place-and-route.md). The sensor region prevents the
latter.

The corner-turn slices, their SDRAM controllers, the planner and the queues
between the domains are placed freely. Since the split, no sdram-domain path
runs between the two slices, so the placer keeps each slice between its own
controller, its lane's queues and its pixel queue without being pulled to the
middle of the die. The planner runs at 50 MHz with more than a third of margin
out of context.

Regions for the slices were tried and dropped (runs/08-split-corner-turn.md).
A slice region inside a lane region let the lane's cells fill it, and nextpnr's
strict legaliser then searched for ever for a site for a slice cell. ABC also
names some LUTs of one slice after the other slice's signals, so a name pattern
can put a LUT in one region and the flip-flop packed with it in the other,
which can never be legalised. Regions that share no site (built site by site)
legalised, but the annealer then ran at a tenth of its usual pace. With slice
regions that exclude such LUTs the router needed almost twice as long and the
placer's estimate of the det clock fell by a third, so the slices are left
free.

Checking the regions
--------------------

``scripts/check_regions.py`` runs after every place and route. It compares
each region with its units three ways: the cells of the unit in the netlist
before flattening (``build/synth/units.json``, the netlist that
``make resources`` counts), the cells named after the unit in the image, and
the cells that the floorplan put in the region or left free. A CCU2C counts as
two ``TRELLIS_COMB``, and a ``TRELLIS_DPR16X4`` as one ``TRELLIS_RAMW`` and
six ``TRELLIS_COMB``. The check fails when the region and its units differ by
a single cell of any kind. Cells whose outputs leave a unit unused are
removed only after flattening, so the image can hold fewer cells of a unit
than the netlist before flattening, never more.

``make regions`` packs the netlist, assigns the regions without placing
and runs the check, which takes about two minutes. The CI set runs it after
synthesis, so a change that moves cells between units is caught before a
full place and route. You can also run the check on its own after
``make pnr``:

.. code-block:: text

   python3 scripts/check_regions.py build/synth/units.json build/synth/top.json build/pnr/seed2/regions.json

Placement
---------

``scripts/placement_png.py`` draws each tile in the colour of the unit that
has most cells in it. ``make pnr`` writes ``placement.png`` beside each
seed's report, and ``runs/placement.png`` is the picture of the run that the
README names.

============  ===============
Colour        Unit
============  ===============
red           lane 0
orange        lane 1
ochre         lane crossings
blue          corner turn
teal          SDRAM A
violet        SDRAM B
olive         sensor path
magenta       calibration
light grey    trace capture
slate         network
dark blue     control
grey          other
============  ===============

The picture of release 1.1 (commit dbc8624, seed 2, ``runs/12-eight-states.md``)
shows lane 0 in the upper right and lane 1 in the lower right, each in its
region, and the network in the upper right corner of lane 0's rectangle. The
sensor path holds the upper left beside bank 7 and calibration the lower left.
The corner turn fills the band between them and the lanes, and control sits
in a strip across the middle of the die. By the median tile of their cells in
the routed design, slice A sits at (33, 18) below SDRAM A's controller (16, 4)
on the top edge, slice B at (31, 88) beside SDRAM B's controller (6, 87) at the
bottom left, and the planner at (48, 68) between slice B and lane 1.
