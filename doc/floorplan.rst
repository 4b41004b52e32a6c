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
==================  ====================  ==============================================

A region takes the cells whose names match its pattern. Every cell of a
carry chain then takes the region of the chain, because nextpnr places a
chain as one cluster and its packer adds feed-in and feed-out cells
(``$nextpnr_CCU2C_*``) that no pattern matches. A chain constrained in part
can never be legalised: on one netlist the static placer's strict
legalisation never ended and the heap placer gave up on such a feed cell. A
chain whose cells match two regions is left free. The script prints how many
chains it found and freed.

The two lanes are kept apart because each one is larger than a quarter of
the die. Without regions the placer spread both over most rows and
interleaved them, and the sensor path reached from the left edge to column
118 (runs/02-first-full-place-and-route.md).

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
