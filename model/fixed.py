"""Bit-exact detector lane"""

from dataclasses import dataclass, field

import numpy as np

from .hmm import CHAIN_LEN, ST_B3, Graph
from .params import CONTEXT_LAYOUT, EMIT_W, METRIC_W, TRANS_W, context_layout, pack, unpack

BLOCK_COMMIT = 96
BLOCK_LOOKAHEAD = 32
BLOCK_FRAMES = BLOCK_COMMIT + BLOCK_LOOKAHEAD
GROUP_WELLS = 16
WIDTH_MAX = (1 << 12) - 1

FLAG_FAULT = 1 << 0
FLAG_OVERRUN = 1 << 1
FLAG_CONTINUATION = 1 << 2
FLAG_TRUNCATED = 1 << 3

CONTEXT_FIELDS = [name for name, _, _, _ in CONTEXT_LAYOUT if name != "reserved"]
PULSE_FIELDS = ["pulse_fault", "pulse_sum1", "pulse_sum0", "pulse_start", "pulse_truncated",
                "pulse_continued", "pulse_label"]


def pack_record(well, start, width, label, amp0, amp1, flags):
    return ((start & 0xFFFFFFFF) << 96 | (well & 0x3FFFF) << 72 | (flags & 0xF) << 68
            | (label & 3) << 64 | (width & 0xFFF) << 48 | (amp0 & 0xFFFF) << 32
            | (amp1 & 0xFFFF) << 16)


def unpack_record(word):
    def signed16(value):
        return value - 0x10000 if value & 0x8000 else value
    return {
        "start": (word >> 96) & 0xFFFFFFFF,
        "well": (word >> 72) & 0x3FFFF,
        "flags": (word >> 68) & 0xF,
        "label": (word >> 64) & 3,
        "width": (word >> 48) & 0xFFF,
        "amp0": signed16((word >> 32) & 0xFFFF),
        "amp1": signed16((word >> 16) & 0xFFFF),
    }


@dataclass
class Record:
    block: int
    well: int
    event: int          # -1 restart, 0..95 frame of closing, 96 end of block
    start: int
    width: int
    label: int
    amp: tuple
    flags: int

    @property
    def end(self):
        return self.start + self.width - 1

    def word(self):
        return pack_record(self.well, self.start, self.width, self.label,
                           self.amp[0], self.amp[1], self.flags)

    def order(self):
        return (self.block, self.well // GROUP_WELLS, self.event, self.well)


# contexts, one array per field

def init_context(q, wells, state=ST_B3, state_valid=1):
    context = {name: np.zeros(wells, dtype=np.int64) for name in CONTEXT_FIELDS}
    context["baseline0"][:] = q["init_baseline"][0]
    context["baseline1"][:] = q["init_baseline"][1]
    context["gain"][:] = q["init_gain"]
    context["state"][:] = state
    context["state_valid"][:] = state_valid
    return context


def pack_contexts(context, chain_len=CHAIN_LEN):
    layout = context_layout(chain_len)
    wells = len(context["state"])
    return [pack(layout, {name: int(context[name][i]) for name in CONTEXT_FIELDS})
            for i in range(wells)]


def unpack_contexts(words, chain_len=CHAIN_LEN):
    layout = context_layout(chain_len)
    rows = [unpack(layout, int(w)) for w in words]
    return {name: np.array([row[name] for row in rows], dtype=np.int64) for name in CONTEXT_FIELDS}


def sat_u(value, bits):
    return np.clip(value, 0, (1 << bits) - 1)


def sat_s(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


@dataclass
class BlockResult:
    records: list
    context: dict
    committed: np.ndarray       # [frame, well], INVALID as graph.invalid
    survivors: np.ndarray       # [frame, well] survivor RAM words
    emissions: np.ndarray       # [frame, well, class]
    extra: dict = field(default_factory=dict)


class FixedLane:
    metric_dtype = np.int64
    sample_dtype = np.int64
    unreachable = np.iinfo(np.int64).max // 4

    def __init__(self, q, chain_len=CHAIN_LEN, emit_w=EMIT_W, trans_w=TRANS_W, metric_w=METRIC_W,
                 round_baseline=False):
        self.q = q
        self.round_baseline = round_baseline
        self.graph = Graph(chain_len)
        self.emit_max = (1 << emit_w) - 1
        self.metric_max = (1 << metric_w) - 1
        for name in ("t_start", "t_ext", "t_end"):
            if np.any(np.asarray(q[name]) > (1 << trans_w) - 1):
                raise ValueError(f"{name} does not fit {trans_w} bits")
        self.costs = self.graph.cost_table(q["t_stay"], q["t_start"], q["t_ext"], q["t_end"])
        self.p_init = q["p_init"]
        self.init_baseline = np.asarray(q["init_baseline"], dtype=np.int64)
        self.init_gain = int(q["init_gain"])

    def state_known(self, context):
        # A state field of N_STATES or more counts as state_valid = 0.
        return (context["state_valid"] != 0) & (context["state"] < self.graph.states)

    def normalize(self, raw):
        return np.minimum(raw - raw.min(axis=1, keepdims=True), self.metric_max)

    def add_sample(self, total, value):
        return np.minimum(total + value, 65535)

    def track_gain(self, x, baseline, gain, dye):
        q = self.q
        mu = np.asarray(q["mu"])
        difference = (x << 8) - baseline
        projection = sat_s((difference[:, 0] * mu[dye, 0] + difference[:, 1] * mu[dye, 1]) >> 16, 18)
        observed = np.clip((projection * np.asarray(q["invnorm"])[dye]) >> 12, 0, 65535)
        return np.clip(gain + ((observed - gain) >> q["gain_shift"]), 0, 65535)

    def track_baseline(self, x, baseline):
        shift = self.q["baseline_shift"]
        step = (x << 8) - baseline

        # Rounding is off in the detector arithmetic and serves only the width study.
        if self.round_baseline:
            step = step + (1 << (shift - 1))
        return np.clip(baseline + (step >> shift), 0, 65535)

    def record_width(self, width):
        # Saturate the width field and the divisor at 12 bits, because a
        # context start far back can give a width of 4,096 or more.
        return min(width, WIDTH_MAX)

    def amplitude(self, total, width, baseline):
        return int(sat_s(((int(total) << 8) // width) - int(baseline), 16))

    # class emissions for samples [frame, well, 2]
    def class_means(self, baseline, gain):
        mu = np.asarray(self.q["mu"])
        dyes = sat_u(baseline[:, None, :] + ((gain[:, None, None] * mu[None]) >> 12), 16)
        return np.concatenate([baseline[:, None, :], dyes], axis=1)

    def emissions(self, samples, means):
        q = self.q
        x = samples.astype(np.int64)
        d = (x[:, :, None, :] << 8) - means[None]
        quantized = d >> 4
        s00 = (quantized[..., 0] * quantized[..., 0]) >> 8
        s01 = (quantized[..., 0] * quantized[..., 1]) >> 8
        s11 = (quantized[..., 1] * quantized[..., 1]) >> 8
        quad = (np.asarray(q["coef_a"]) * s00 + np.asarray(q["coef_b"]) * s01
                + np.asarray(q["coef_e"]) * s11)
        return np.clip(np.asarray(q["coef_c"]) + (quad >> q["quad_shift"]), 0, self.emit_max)

    def decode_block(self, block, wells, context, samples, valid, context_valid=True,
                     restart=False, fault=False):
        """Decode one block for a set of wells.

        wells: absolute well indices [W]; context: dict of [W] arrays; samples:
        [128, W, 2]; valid: [128] or [128, W]; context_valid, restart: scalar or [W].
        """
        graph = self.graph
        wells = np.asarray(wells, dtype=np.int64)
        count = len(wells)
        valid = np.broadcast_to(np.asarray(valid, dtype=bool).reshape(BLOCK_FRAMES, -1),
                                (BLOCK_FRAMES, count))
        context_valid = np.broadcast_to(np.asarray(context_valid, dtype=bool), (count,))
        restart = np.broadcast_to(np.asarray(restart, dtype=bool), (count,))
        fault = bool(fault)
        samples = np.asarray(samples).astype(self.sample_dtype)
        columns = np.arange(count)

        # load the group start values
        baseline = np.where(context_valid[:, None],
                            np.stack([context["baseline0"], context["baseline1"]], axis=1),
                            self.init_baseline[None, :])
        gain = np.where(context_valid, context["gain"], self.init_gain)
        means = self.class_means(baseline, gain)
        from_context = self.state_known(context) & context_valid & ~restart
        metrics = np.zeros((count, graph.states), dtype=self.metric_dtype)
        metrics[from_context] = self.p_init
        metrics[from_context, context["state"][from_context]] = 0
        best = np.argmin(metrics, axis=1)

        # run emission and add-compare-select
        emissions = self.emissions(samples, means)
        state_emissions = emissions[:, :, graph.state_class]
        choices = np.zeros((BLOCK_FRAMES, count, graph.states), dtype=np.int64)
        restarts = np.zeros((BLOCK_FRAMES, count), dtype=np.int64)
        masked = np.where(graph.pred_mask, self.costs, self.unreachable)
        for frame in range(BLOCK_FRAMES):
            now = valid[frame]
            restarts[frame] = best
            if frame > 0:
                metrics[now & ~valid[frame - 1]] = 0
            candidates = metrics[:, graph.pred_table] + masked[None]
            choice = np.argmin(candidates, axis=2)
            raw = np.take_along_axis(candidates, choice[:, :, None], axis=2)[:, :, 0]
            raw = raw + state_emissions[frame]
            updated = self.normalize(raw)
            metrics = np.where(now[:, None], updated, metrics)
            choices[frame] = choice
            best = np.where(now, np.argmin(metrics, axis=1), best)

        # pack the survivor words
        weights = np.zeros(graph.states, dtype=np.int64)
        for state, spec in enumerate(graph.survivor_field):
            if spec:
                weights[state] = 1 << spec[0]
        survivors = np.where(valid, (choices * weights).sum(axis=2),
                             (1 << graph.survivor_width) | restarts)

        # trace back from the best final state
        committed = np.zeros((BLOCK_FRAMES, count), dtype=np.int64)
        current = best.copy()
        for frame in range(BLOCK_FRAMES - 1, -1, -1):
            now = valid[frame]
            committed[frame] = np.where(now, current, graph.invalid)
            step = graph.pred_table[current, choices[frame, columns, current]]
            current = np.where(now, step, restarts[frame])

        records, context_out = self.form_pulses(block, wells, context, context_valid, restart, fault,
                                                committed, samples, baseline, gain)
        return BlockResult(records=records, context=context_out, committed=committed,
                           survivors=survivors, emissions=emissions)

    def form_pulses(self, block, wells, context, context_valid, restart, fault, committed, samples,
                    baseline, gain):
        graph = self.graph
        count = len(wells)
        records = []
        first = BLOCK_COMMIT * block

        previous = np.where(self.state_known(context) & context_valid & ~restart,
                            context["state"], graph.invalid)
        pulse = {name: np.where(context_valid, context[name], 0) for name in PULSE_FIELDS}
        pulse_open = context_valid & (context["pulse_open"] != 0)
        baseline = baseline.copy()
        gain = gain.copy()

        def close(mask, end, flags, event):
            for i in np.flatnonzero(mask):
                width = int(end[i] if np.ndim(end) else end) - int(pulse["pulse_start"][i]) + 1
                # A closure of width 0 or less has no frame to report.
                if width <= 0:
                    continue
                width = self.record_width(width)
                flag = int(flags[i] if np.ndim(flags) else flags)
                if pulse["pulse_fault"][i] or fault:
                    flag |= FLAG_FAULT
                if pulse["pulse_truncated"][i]:
                    flag |= FLAG_TRUNCATED
                amp = tuple(self.amplitude(pulse[f"pulse_sum{c}"][i], width, baseline[i, c])
                            for c in range(2))
                records.append(Record(block=block, well=int(wells[i]), event=event,
                                      start=int(pulse["pulse_start"][i]), width=width,
                                      label=int(pulse["pulse_label"][i]), amp=amp, flags=flag))

        # close open pulses on restart
        closing = pulse_open & restart
        close(closing, first - 1, FLAG_OVERRUN | FLAG_TRUNCATED, -1)
        pulse_open = pulse_open & ~closing

        for frame in range(BLOCK_COMMIT):
            number = first + frame
            state = committed[frame]
            label = graph.label_or_invalid[state]
            invalid = state == graph.invalid
            continuing = pulse_open & (pulse["pulse_label"] == label) & graph.continues[previous, state]

            # close what does not continue
            closing = pulse_open & ~continuing
            close(closing, number - 1, np.where(invalid, FLAG_TRUNCATED, 0), frame)
            pulse_open = pulse_open & ~closing

            # open a new pulse
            dye = label >= 0
            opening = dye & ~continuing
            for name in PULSE_FIELDS:
                pulse[name] = np.where(opening, 0, pulse[name])
            pulse["pulse_label"] = np.where(opening, label, pulse["pulse_label"])
            pulse["pulse_start"] = np.where(opening, number, pulse["pulse_start"])
            pulse["pulse_truncated"] = np.where(opening, previous == graph.invalid,
                                                pulse["pulse_truncated"]).astype(np.int64)
            pulse_open = pulse_open | opening

            # add sums and track gain on dye frames
            x = samples[frame]
            for c in range(2):
                name = f"pulse_sum{c}"
                pulse[name] = np.where(dye, self.add_sample(pulse[name], x[:, c]), pulse[name])
            if dye.any():
                gain = np.where(dye, self.track_gain(x, baseline, gain, np.maximum(label, 0)), gain)

            # track baseline on B3 frames
            steady = state == ST_B3
            baseline = np.where(steady[:, None], self.track_baseline(x, baseline), baseline)

            previous = state

        # cut a segment from pulses that span the block
        segment = pulse_open & (pulse["pulse_start"] < first)
        close(segment, first + BLOCK_COMMIT - 1, FLAG_CONTINUATION, BLOCK_COMMIT)
        pulse["pulse_start"] = np.where(segment, first + BLOCK_COMMIT, pulse["pulse_start"])
        for name in ("pulse_sum0", "pulse_sum1", "pulse_truncated"):
            pulse[name] = np.where(segment, 0, pulse[name])
        pulse["pulse_continued"] = np.where(segment, 1, pulse["pulse_continued"])
        pulse["pulse_fault"] = np.full(count, int(fault))

        # write back, clearing the fields of closed pulses
        last = committed[BLOCK_COMMIT - 1]
        context_out = {
            "baseline0": baseline[:, 0].copy(),
            "baseline1": baseline[:, 1].copy(),
            "gain": gain.copy(),
            "state": np.where(last == graph.invalid, 0, last),
            "state_valid": (last != graph.invalid).astype(np.int64),
            "pulse_open": pulse_open.astype(np.int64),
        }
        for name in PULSE_FIELDS:
            context_out[name] = np.where(pulse_open, pulse[name], 0)
        return records, context_out

    def decode_group(self, header, context_words, samples):
        """One group as the lane sees it: header dict, 64 context words, samples [128, 16, 2]."""
        words = [context_from(context_words[4 * i:4 * i + 4]) for i in range(GROUP_WELLS)]
        context = unpack_contexts(words, self.graph.chain_len)
        valid = np.array([(header["valid_mask"] >> f) & 1 for f in range(BLOCK_FRAMES)], dtype=bool)
        wells = header["first_well"] + np.arange(GROUP_WELLS)
        result = self.decode_block(header["block"], wells, context, samples, valid,
                                   context_valid=header["context_valid"], restart=header["restart"],
                                   fault=header["fault"])
        result.records.sort(key=Record.order)
        return result


def context_from(words):
    return sum(int(w) << (32 * i) for i, w in enumerate(words))
