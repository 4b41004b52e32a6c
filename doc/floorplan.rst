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

``flow/floorplan.py`` runs before placement and holds each large unit in a
rectangle near its RAM rows and its pins. The rest of the design is placed
freely.

==================  ====================  ==============================================
Unit                Columns, rows         Reason
==================  ====================  ==============================================
lane 0              28 to 124, 2 to 47    RAM rows 22 and 46, multiplier rows 10 and 34
lane 1              28 to 124, 49 to 93   RAM rows 70 and 82, multiplier row 58
sensor path, trace  1 to 44, 2 to 50      beside bank 7 and the sensor clock
calibration         1 to 64, 52 to 93     the lower-left RAM rows, away from the lanes
network             78 to 124, 2 to 34    beside bank 2
corner-turn slice   40 to 80, 2 to 23     RAM row 22, under the command and address pins
A, SDRAM A core                           of SDRAM A (columns 56 to 80 of the top edge)
corner-turn slice   44 to 84, 68 to 93    RAM rows 70 and 82, between the two banks of
B, SDRAM B core                           SDRAM B (left and right edges, rows 47 to 92)
==================  ====================  ==============================================

The two lanes are kept apart because each one is larger than a quarter of
the die. Without regions the placer spread both over most rows and
interleaved them, and the sensor path reached from the left edge to column
118 (runs/02-first-full-place-and-route.md).

Each corner-turn slice is held with the core of its SDRAM controller, so the
sdram-domain paths of one device stay within about 40 by 22 tiles. A slice
with its controller needs about 2,500 LUT4 and 6 block RAMs out of context
(runs/cornerturn-ooc.md, run 37), so each region is filled to about a third. The regions exclude the controllers' I/O
registers (``pins``), which sit in the I/O cells, and their relay stages,
which must be free to span the way to the far pins. The queue FIFOs between
the domains are left free, so their two ends can sit beside their own
domains. The planner runs at 50 MHz with more than a third of margin out of
context and is placed freely, near the control unit and the register bus.
The split is a few dozen cells in the sensor domain and is placed freely as
well.

Both slice regions lie inside the lane regions (slice A in the upper part of
lane 0, slice B in the lower part of lane 1). Run 06 showed that a large
region crowding several units costs every clock. These two are small, but a
full place and route has not yet been made with them, so check the lane and
eth figures of the next run against run 07 before you keep them.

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
