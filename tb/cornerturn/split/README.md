# Pixel split testbench

This bench drives `ct_split` on its own in the sensor domain (150 MHz). Two
modelled pixel queues take its writes, and a modelled conditioning stage
supplies the pixel stream. The queue model sets `queue_ready` low in random
gaps and in flush rounds, and it drops `queue_open` on a close and in a sensor
reset. The source holds a word until it is taken. Around a close it behaves
like conditioning instead: once a sample is offered while `pix_ready` is low,
the rest of the frame is dropped and the frame is closed with
`PIX_FRAME_ABORT`. In the `orphan` test the source is idle through the close
instead, so the rest of the frame follows the reopen without its start.

A scoreboard predicts, for every word that the split takes, the queue or
queues that must receive it. Sample word `i` of a frame goes to queue
`(i / 16) mod 2`, and every marker goes to both. Each queue must receive its
words in order and without gaps. The only exception is the set of words taken
before a close or a reset, which can be lost. None of them can be written
after both queues are open again.

The scoreboard also follows the split's open frame, from a start that it
takes until an end or abort, a close or a reset. A sample taken while no
frame is open must never be written. Instead it must be counted in bits
31:16 of the next marker written to queue 0. A sample dropped in this way
before a close may have left the split before the close or been cleared with
the stage, so the count of the first marker after the close is checked
against a range. Every other count must be exact.

## Running it

```
bash tb/cornerturn/split/run.sh
```

The script builds the bench with Verilator (about 10 s) and runs every test
on seeds 1, 2 and 3. It prints each test's progress and failures and then a
closing line such as `15 passed, 0 failed`. A test that ends without its
summary line, or a build that fails, counts as a failure. You can narrow or
redirect a run with these variables:

| Variable | Default | Use |
|---|---|---|
| `TEST` | `routing ready close reset orphan` | tests to run |
| `SEEDS` | `1 2 3` | seeds for every test |
| `SPLIT_RTL_DIR` | `rtl` | tree that holds `pkg/pc_pkg.sv`, `common/stream_slice.sv` and `cornerturn/ct_split.sv` |
| `SPLIT_BUILD` | `build/cornerturn/split` | work folder |

If you run `build/cornerturn/split/obj/Vsplit_tb +test=close +seed=2 +trace`
directly, every cycle's handshakes are printed.

## Tests

| Test | Stimulus | Checks |
|---|---|---|
| `routing` | about 1,100 frames of 1 to 300 words at full rate with both queues always ready, then 18,000 cycles of long frames with random `queue_ready` gaps and source gaps | routing and order of every word, markers in both queues, start numbers consecutive and wrapping past 1,023, one word taken and written in every cycle at full rate |
| `ready` | 7,200 cycles of random traffic and gaps, with a queue closed for 4 to 20 cycles on four occasions | in the middle of every cycle, every value of `queue_ready` and `queue_open` and the inverse of `pix_valid` are applied for 1 ps each, and `pix_ready` must not move |
| `close` | eight closes of one queue for 4 to 40 cycles, with `queue_ready` low on that queue as in a flush round, after 0 to 3 cycles with both queues held so that the stage is full | `pix_ready` low while a queue is closed, no word taken before the close written after the reopen, the new traffic routed correctly |
| `reset` | six sensor resets of 2 to 20 cycles in mid-frame, on odd rounds one cycle after a start entered the stage, with `queue_ready` high as soon as the reset ends and each queue opening 4 to 30 cycles after its `queue_open` fell | `pix_ready` low in the reset and until both queues are open, no word taken before the reset written afterwards, start numbers continuing through the reset |
| `orphan` | nine closes of one queue for 4 to 40 cycles right after a start was taken, with the start held in the stage on even rounds and written on odd rounds, and the source idle until the reopen; the last round follows the lost start with 65,600 samples | the samples after the close never written, their count in the next marker of queue 0 and none in queue 1, the count stopping at 65,535, the next frame routed from its own start |

These rules apply in every test:

* No word is taken while `rst_n` is low, and none in the first four cycles
  after the reset ends.
* `pix_ready` can be high in a cycle only if both `queue_open` bits were high
  in the cycle before. The split registers the open flags, so `pix_ready`
  may still be high in the first cycle of a close.
* A word is written to a queue only in a cycle in which both queues are ready.
* Each start number, taken from bits 9:0 of a start word, is the same in both
  queues. It steps by at least one from the previous number in that queue and
  by no more than the number of starts taken since. With no start lost the
  step is exactly one.
* Bit 10 of a start word is set exactly in the first start written to its
  queue after both queues opened, at power-up, after a reset or after a
  close. Bits 15:11 are 0, and so are bits 10:0 of end and abort words. The
  payload of the markers that the source offers is random and must not reach
  a queue.
* Bits 31:16 of every marker in queue 0 carry the samples dropped since the
  previous marker, up to 65,535, and those of queue 1 are 0. A sensor reset
  clears the count.

## Modelling assumptions

On half of the resets the queue model keeps `queue_open` high for one to three
cycles after the reset ends before it drops it. This stands for a queue whose
open flag reports the reset late, and it is the only case in which the
four-cycle rule above is stronger than the `queue_open` rule.

The bench does not check these points:

* The exact count of the first marker after a close that cleared dropped
  samples from the stage, which is checked against a range.
* Samples dropped in the `routing`, `ready`, `close` and `reset` tests. The
  source aborts a frame that lost a word there, so the counts of those tests
  are 0.
* `queue_valid` in a cycle in which the queue is not ready. The split gates
  `queue_valid` with both queues' ready, so the bench only looks at transfers.
* Icarus runs and RTL coverage. The bench is built by Verilator only, and
  `scripts/coverage.sh` does not include it.

## Results

At commit 7c25f16 the script reported `15 passed, 0 failed` in 17 s.

| Test | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| `routing`, words taken at full rate in as many cycles | 57,200 | 53,100 | 54,400 |
| `routing`, words taken in the gap phase | 5,491 | 5,042 | 4,041 |
| `routing`, starts taken | 1,143 | 1,139 | 1,130 |
| `ready`, cycles perturbed | 7,283 | 7,304 | 7,313 |
| `close`, words taken, queue entries lost | 481, 15 | 683, 16 | 795, 16 |
| `reset`, words taken, queue entries lost | 1,254, 15 | 1,040, 16 | 1,206, 16 |
| `orphan`, samples dropped, count carried by the markers | 67,072, 67,007 | 67,096, 67,031 | 66,689, 66,624 |

In each `orphan` run the count carried is the number of samples dropped less
65, the samples of the last round above the 65,535 at which the count stops.
The `routing`, `ready`, `close` and `reset` runs dropped no sample.

On the odd reset rounds the start that was lost in the stage took no number,
so the first start after the reset was numbered one above the last start
written before it.

## Planted faults

`bash tb/cornerturn/split/faults.sh` plants each fault below in a copy of
`ct_split.sv`, runs the test that must catch it on seeds 1 to 3, and reports
`11 passed, 0 failed` when every fault is caught. It runs in the release set
(suite `split_faults`), not in CI, in about three minutes. At commit d225ac4
every fault failed its test on all three seeds, and the run took 3 min 10 s.

| Fault | Test | Errors per seed |
|---|---|---|
| the stage is kept through a close (`no-empty`) | `close` | 8, 12, 12 |
| `pix_ready` is also high when both queues are ready (`ready-from-queues`) | `ready` | 5,783 to 6,522 |
| the start number is cleared by the sensor reset (`sequence-reset`) | `reset` | 12, 12, 12 |
| the open flag follows `queue_open` at once after a reset (`no-settle`) | `reset` | 15, 1, 8 |
| the tile column changes after 15 words (`column-15`) | `routing` | 60,271 to 64,831 |
| a sample is written when its own queue alone is ready (`one-ready`) | `routing` | 2,804 to 2,914 |
| samples outside a frame are routed by the previous frame's count (`no-orphan-drop`) | `orphan` | 66,698 to 67,105 |
| queue 1 carries the dropped count as well (`count-both`) | `orphan` | 9, 9, 9 |
| the dropped count is not cleared by a marker (`count-kept`) | `orphan` | 36, 32, 34 |
| end and abort words carry the payload that the split took (`marker-payload`) | `routing` | 6,026 to 6,062 |
| a close does not set bit 10 of the next start (`reopen-kept`) | `close` | 16, 16, 16 |

Since the split drops samples outside a frame, most words that `no-empty`
keeps through a close are dropped as well, and the fault shows up mainly in
the dropped count of the next marker.
