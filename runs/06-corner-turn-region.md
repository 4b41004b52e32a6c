# Corner turn held in a region (failed, withdrawn)

Commit dae818b added a fifth floorplan region, columns 18 to 60 and rows 20
to 85, for every cell of the corner turn, because run 05 had shown its
paths to be mostly routing (about 6.5 ns of 8.5 to 9.0 ns). Four seeds were
started from a clean worktree. After placement every clock was worse than in
run 05, so the routing was stopped and the region withdrawn.

| Clock | Run 05 routed, worst seed | Run 06 placed, seeds 1 to 4 |
|---|---|---|
| det | 104.9 | 86.1 to 93.4 |
| eth | 127.7 | 93.8 to 97.2 |
| sdram | 110.8 | 96.7 to 102.7 |
| sensor | 152.1 | 117.0 to 126.1 |

The initial wire length of the placer was 514,000 against about 440,000 in
run 05. The region overlaps the left part of both lane regions and the
sensor and calibration regions, so the placer had to crowd four units into
the same columns.

This was the third attempt at the sdram clock, after the corner turn's two
timing passes (runs 04 and 05). The sdram clock stays open with its best
figure of 118.4 MHz (run 05), limited by corner-turn paths of five to six
LUT levels whose routing the placer cannot shorten, and by the engine's own
out-of-context figure of 130.1 to 142.7 MHz against 178 MHz.
