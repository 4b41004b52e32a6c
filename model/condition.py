"""Frame conditioning"""

from dataclasses import dataclass

import numpy as np

RAW_MAX = 4095
SAMPLE_MAX = 255
K_MIN, K_MAX = -(1 << 15), (1 << 15) - 1
SHIFT_RESET = 18

# Default for generated stimulus: gain 1.25 with 12.5% crosstalk removed.
# Every 8-bit pair up to (255, 255) then has a preimage below 4,096 for
# offsets up to 400, which the identity matrix cannot give once crosstalk is
# subtracted.
DEFAULT_K = ((20480, -2048), (-2048, 20480))


@dataclass
class Settings:
    offsets: np.ndarray     # [cols, 2] dark offsets, 12 bits
    k: np.ndarray           # [2, 2] signed 2.14, k[c][j] multiplies v_j into y_c
    shift: int = SHIFT_RESET

    def __post_init__(self):
        self.offsets = np.asarray(self.offsets, dtype=np.int64).reshape(-1, 2)
        self.k = np.asarray(self.k, dtype=np.int64).reshape(2, 2)
        self.shift = int(self.shift)
        if self.offsets.min(initial=0) < 0 or self.offsets.max(initial=0) > RAW_MAX:
            raise ValueError("offsets must fit 12 bits unsigned")
        if self.k.min() < K_MIN or self.k.max() > K_MAX:
            raise ValueError("k must fit 16 bits signed")
        if not 0 <= self.shift <= 31:
            raise ValueError("shift must fit 5 bits")

    @property
    def cols(self):
        return len(self.offsets)

    def offset_words(self):
        """Offset table register words, channel 1 in 27:16 and channel 0 in 11:0."""
        return [int(o0) | int(o1) << 16 for o0, o1 in self.offsets]

    def k_words(self):
        """Register images of k00, k01, k10, k11 as 16-bit words."""
        return [int(v) & 0xFFFF for v in self.k.reshape(-1)]

    def as_dict(self):
        return {"offsets": self.offsets.tolist(), "k": self.k.tolist(), "shift": self.shift}


def well_columns(cols, wells):
    """Column of each well, with wells numbered row * cols + col."""
    return np.arange(wells) % cols


def condition(raw, settings):
    """Condition raw values [..., wells, 2] (12 bits) to uint8 samples."""
    raw = np.asarray(raw, dtype=np.int64)
    wells = raw.shape[-2]
    if raw.min(initial=0) < 0 or raw.max(initial=0) > RAW_MAX:
        raise ValueError("raw values must fit 12 bits unsigned")
    if wells % settings.cols:
        raise ValueError(f"{wells} wells is not a whole number of {settings.cols}-column rows")
    offset = settings.offsets[well_columns(settings.cols, wells)]

    # subtract offsets and apply the matrix
    v = raw - offset
    y = np.einsum("cj,...j->...c", settings.k, v)

    # round, shift and clamp
    rounding = 0 if settings.shift == 0 else 1 << (settings.shift - 1)
    return np.clip((y + rounding) >> settings.shift, 0, SAMPLE_MAX).astype(np.uint8)


def preimage(target, settings, reach=3):
    """Raw values [..., wells, 2] that condition exactly to target [..., wells, 2].

    The real inverse of the matrix gives a first guess, and the lattice points
    within `reach` of it are tried nearest first. ValueError when a sample has
    no preimage among them.
    """
    target = np.asarray(target)
    if target.dtype != np.uint8:
        raise ValueError("target must be uint8")
    wells = target.shape[-2]
    offset = settings.offsets[well_columns(settings.cols, wells)]

    # aim at the middle of each target's rounding interval
    det = np.linalg.det(settings.k.astype(float))
    if abs(det) < 1.0:
        raise ValueError("k is singular, so conditioned values have no general preimage")
    centre = target.astype(float) * float(1 << settings.shift)
    guess = np.einsum("cj,...j->...c", np.linalg.inv(settings.k.astype(float)), centre)
    guess = np.rint(guess).astype(np.int64) + offset

    # try the neighbourhood, nearest first
    steps = [(a, b) for a in range(-reach, reach + 1) for b in range(-reach, reach + 1)]
    steps.sort(key=lambda step: (step[0] ** 2 + step[1] ** 2, step))
    raw = np.zeros_like(guess)
    found = np.zeros(target.shape[:-1], dtype=bool)
    for step in steps:
        candidate = np.clip(guess + np.array(step), 0, RAW_MAX)
        hit = ~found & np.all(condition(candidate, settings) == target, axis=-1)
        raw[hit] = candidate[hit]
        found |= hit
        if found.all():
            return raw.astype(np.uint16)
    index = tuple(int(i) for i in np.argwhere(~found)[0])
    raise ValueError(f"no raw value conditions to {target[index].tolist()} at {index} "
                     f"with k {settings.k.tolist()} and shift {settings.shift}")


def random_offsets(cols, low, high, seed):
    rng = np.random.default_rng([seed, cols, 5])
    return rng.integers(low, high + 1, size=(cols, 2))


def raw_words(raw):
    """Raw tap words [..., wells]: channel 1 in bits 23:12, channel 0 in 11:0."""
    raw = np.asarray(raw, dtype=np.int64)
    return raw[..., 0] | raw[..., 1] << 12


def words_raw(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([words & 0xFFF, (words >> 12) & 0xFFF], axis=-1)
