"""Detector parameters and their register image"""

import math
from dataclasses import dataclass, field, replace

import numpy as np

from .hmm import CHAIN_LEN, CHAIN_LENGTHS, DYES, Graph

# widths of pc_pkg
EMIT_W = 10
TRANS_W = 10
METRIC_W = 14

CLASSES = DYES + 1
NOISE_SIGMA = 4.0
NOISE_CORRELATION = 0.1
SHOT_NOISE = 0.15
SIGNATURES = np.array([[1.00, 0.10],
                       [0.55, 0.60],
                       [0.10, 1.00],
                       [0.05, 0.50]])
SNR_LEVELS = {"low": 6.0, "mid": 10.0, "high": 16.0}
COST_SCALE = 16.0


@dataclass
class FloatParams:
    chain_len: int = CHAIN_LEN
    mu: np.ndarray = None              # [dye][channel], counts at unit gain
    cov: np.ndarray = None             # [class][2][2], counts squared
    p_stay: float = 0.92
    dye_weights: tuple = (0.25, 0.25, 0.25, 0.25)
    entry: tuple = (0.30, 0.20, 0.15, 0.12, 0.10, 0.08, 0.05)
    p_ext: tuple = (0.85, 0.82, 0.88, 0.80)
    p_init: float = 10.0               # nats
    baseline_shift: int = 6
    gain_shift: int = 6
    init_baseline: tuple = (32.0, 28.0)
    init_gain: float = 1.0
    extra: dict = field(default_factory=dict)

    @property
    def graph(self):
        return Graph(self.chain_len)

    def entry_probabilities(self):
        entry = np.asarray(self.entry, dtype=float)
        if len(entry) < self.chain_len:
            entry = np.concatenate([entry, np.full(self.chain_len - len(entry), entry[-1])])
        entry = entry[:self.chain_len]
        return entry / entry.sum()

    # costs in nats
    def t_stay(self):
        return -math.log(self.p_stay)

    def t_start(self):
        entry = self.entry_probabilities()
        weights = np.asarray(self.dye_weights)
        return -np.log((1.0 - self.p_stay) * weights[:, None] * entry[None, :])

    def t_ext(self):
        return -np.log(np.asarray(self.p_ext))

    def t_end(self):
        return -np.log(1.0 - np.asarray(self.p_ext))

    def class_means(self, baseline, gain):
        """Class means [..., class, channel] for baseline [..., 2] and gain [...]."""
        baseline = np.asarray(baseline, dtype=float)
        gain = np.asarray(gain, dtype=float)
        dyes = baseline[..., None, :] + gain[..., None, None] * self.mu
        return np.concatenate([baseline[..., None, :], dyes], axis=-2)


def signal_covariance(signal):
    """Noise covariance for a mean signal above baseline [..., 2]."""
    signal = np.maximum(np.asarray(signal, dtype=float), 0.0)
    base = NOISE_SIGMA ** 2 * np.array([[1.0, NOISE_CORRELATION], [NOISE_CORRELATION, 1.0]])
    cov = np.broadcast_to(base, signal.shape[:-1] + (2, 2)).copy()
    cov[..., 0, 0] += SHOT_NOISE * signal[..., 0]
    cov[..., 1, 1] += SHOT_NOISE * signal[..., 1]
    return cov


# The slower chemistry holds each dye longer: an eighth chain position and a
# longer stay at the end of the chain.
SLOW_ENTRY = (0.30, 0.20, 0.15, 0.12, 0.10, 0.08, 0.05, 0.03)
SLOW_EXT = (0.87, 0.85, 0.89, 0.83)

# Bank 1 of the slower chemistry differs from bank 0 most in the transitions
# of the eighth state, so that a lane which takes them from the wrong bank
# calls different pulses.
SLOW_BANK1_ENTRY = (0.30, 0.20, 0.15, 0.12, 0.10, 0.08, 0.05, 0.15)
SLOW_BANK1_EXT = (0.70, 0.66, 0.74, 0.62)


def model_for(snr="mid", bank=0, chain_len=CHAIN_LEN):
    amplitude = SNR_LEVELS[snr] * NOISE_SIGMA
    mu = SIGNATURES * amplitude
    params = FloatParams(chain_len=chain_len)
    if chain_len == 8:
        params = replace(params, entry=SLOW_ENTRY, p_ext=SLOW_EXT)
    if bank == 1:
        mu = mu * 0.97
        params = replace(params, p_stay=0.93, p_ext=(0.86, 0.83, 0.87, 0.81),
                         init_baseline=(32.5, 28.5), gain_shift=7)
        if chain_len == 8:
            params = replace(params, entry=SLOW_BANK1_ENTRY, p_ext=SLOW_BANK1_EXT)
    cov = np.concatenate([signal_covariance(np.zeros((1, 2))), signal_covariance(mu)])
    return replace(params, mu=mu, cov=cov, extra={"snr": snr, "bank": bank})


# register image

def quantize(fp, scale=COST_SCALE, emit_w=EMIT_W, trans_w=TRANS_W, metric_w=METRIC_W):
    """Turn float parameters into det_params_t field values at `scale` cost units per nat."""
    trans_max = (1 << trans_w) - 1
    emit_max = (1 << emit_w) - 1

    def cost(value):
        return np.clip(np.rint(np.asarray(value) * scale), 0, trans_max).astype(np.int64)

    mu = np.clip(np.rint(fp.mu * 256.0), 0, 65535).astype(np.int64)
    mu_real = mu / 256.0
    invnorm = np.clip(np.rint(2.0 ** 24 / (mu_real ** 2).sum(axis=1)), 0, (1 << 17) - 1).astype(np.int64)

    # emission quadratic form, cost = scale * (0.5 d' P d + 0.5 ln|S|)
    precision = np.linalg.inv(fp.cov)
    a = scale * 0.5 * precision[:, 0, 0]
    b = scale * precision[:, 0, 1]
    e = scale * 0.5 * precision[:, 1, 1]
    quad_shift = 0
    for shift in range(31, -1, -1):
        if max(a.max(), e.max()) * 2 ** shift <= 65535 and np.abs(b).max() * 2 ** shift <= 32767:
            quad_shift = shift
            break
    log_det = 0.5 * np.log(np.linalg.det(fp.cov))
    coef_c = np.clip(np.rint(scale * (log_det - log_det.min())), 0, emit_max).astype(np.int64)

    return {
        "mu": mu,
        "invnorm": invnorm,
        "coef_a": np.rint(a * 2 ** quad_shift).astype(np.int64),
        "coef_b": np.rint(b * 2 ** quad_shift).astype(np.int64),
        "coef_e": np.rint(e * 2 ** quad_shift).astype(np.int64),
        "coef_c": coef_c,
        "quad_shift": quad_shift,
        "t_stay": int(cost(fp.t_stay())),
        "t_start": cost(fp.t_start()),
        "t_ext": cost(fp.t_ext()),
        "t_end": cost(fp.t_end()),
        "p_init": int(min(round(fp.p_init * scale), (1 << metric_w) - 1)),
        "baseline_shift": fp.baseline_shift,
        "gain_shift": fp.gain_shift,
        "init_baseline": np.array([round(v * 256) for v in fp.init_baseline], dtype=np.int64),
        "init_gain": int(round(fp.init_gain * 4096)),
    }


def params_layout(chain_len=CHAIN_LEN, emit_w=EMIT_W, trans_w=TRANS_W, metric_w=METRIC_W):
    """det_params_t fields in declaration order: (name, shape, element width, signed)."""
    return [
        ("mu", (DYES, 2), 16, False),
        ("invnorm", (DYES,), 17, False),
        ("coef_a", (CLASSES,), 16, False),
        ("coef_b", (CLASSES,), 16, True),
        ("coef_e", (CLASSES,), 16, False),
        ("coef_c", (CLASSES,), emit_w, False),
        ("quad_shift", (), 5, False),
        ("t_stay", (), trans_w, False),
        ("t_start", (DYES, chain_len), trans_w, False),
        ("t_ext", (DYES,), trans_w, False),
        ("t_end", (DYES,), trans_w, False),
        ("p_init", (), metric_w, False),
        ("baseline_shift", (), 4, False),
        ("gain_shift", (), 4, False),
        ("init_baseline", (2,), 16, False),
        ("init_gain", (), 16, False),
    ]


def context_layout(chain_len=CHAIN_LEN):
    """well_context_t fields. The state field takes its extra bits from the reserved field."""
    state_width = Graph(chain_len).state_width
    return [
        ("reserved", (), 9 - state_width, False),
        ("pulse_fault", (), 1, False),
        ("pulse_sum1", (), 16, False),
        ("pulse_sum0", (), 16, False),
        ("pulse_start", (), 32, False),
        ("pulse_truncated", (), 1, False),
        ("pulse_continued", (), 1, False),
        ("pulse_label", (), 2, False),
        ("pulse_open", (), 1, False),
        ("state_valid", (), 1, False),
        ("state", (), state_width, False),
        ("gain", (), 16, False),
        ("baseline1", (), 16, False),
        ("baseline0", (), 16, False),
    ]


CONTEXT_LAYOUT = context_layout()


def layout_width(layout):
    return sum(width * int(np.prod(shape, dtype=np.int64)) for _, shape, width, _ in layout)


def pack(layout, values):
    """Pack a struct as an integer, first-declared field in the most significant bits."""
    word = 0
    for name, shape, width, signed in layout:
        elements = np.asarray(values.get(name, 0), dtype=object).reshape(-1) if shape else [values.get(name, 0)]
        count = int(np.prod(shape, dtype=np.int64)) if shape else 1
        if len(elements) != count:
            raise ValueError(f"{name}: {len(elements)} elements, expected {count}")
        mask = (1 << width) - 1
        field_value = 0
        for index, element in enumerate(elements):
            element = int(element)
            low = -(1 << (width - 1)) if signed else 0
            high = (1 << (width - 1)) - 1 if signed else mask
            if not low <= element <= high:
                raise ValueError(f"{name}[{index}] = {element} does not fit {width} bits")
            field_value |= (element & mask) << (index * width)
        word = (word << (width * count)) | field_value
    return word


def unpack(layout, word):
    values = {}
    offset = layout_width(layout)
    for name, shape, width, signed in layout:
        count = int(np.prod(shape, dtype=np.int64)) if shape else 1
        offset -= width * count
        field_value = (word >> offset) & ((1 << (width * count)) - 1)
        elements = []
        for index in range(count):
            element = (field_value >> (index * width)) & ((1 << width) - 1)
            if signed and element >> (width - 1):
                element -= 1 << width
            elements.append(element)
        values[name] = np.array(elements, dtype=np.int64).reshape(shape) if shape else elements[0]
    return values


def params_hex(values, chain_len=CHAIN_LEN):
    layout = params_layout(chain_len)
    digits = (layout_width(layout) + 3) // 4
    return f"{pack(layout, values):0{digits}x}"


def params_from_hex(text, chain_len=CHAIN_LEN):
    digits = (layout_width(params_layout(chain_len)) + 3) // 4
    if len(text.strip()) != digits:
        raise ValueError(f"a parameter bank of chains of {chain_len} has {digits} hex digits, not {len(text.strip())}")
    return unpack(params_layout(chain_len), int(text, 16))


def chain_of_params(text):
    """Chain length whose det_params_t has as many hex digits as text."""
    for chain_len in CHAIN_LENGTHS:
        if len(text.strip()) == (layout_width(params_layout(chain_len)) + 3) // 4:
            return chain_len
    raise ValueError(f"no chain length has a parameter bank of {len(text.strip())} hex digits")


def context_words(word):
    """Split a 128-bit context into four 32-bit words, bits 31:0 first."""
    return [(word >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


def context_from_words(words):
    return sum(int(w) << (32 * index) for index, w in enumerate(words))
