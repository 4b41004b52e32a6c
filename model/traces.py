"""Synthetic pulse traces"""

from dataclasses import dataclass, replace

import numpy as np

from .hmm import CHAIN_LEN, ST_B0, ST_B1, ST_B2, ST_B3, Graph
from .params import SNR_LEVELS, model_for, signal_covariance

BASELINE_SPREAD = 3.0       # counts, uniform half-width per well and channel
DRIFT_AMPLITUDE = 1.5       # counts, slow sinusoid
DRIFT_PERIOD = (2000, 8000)  # frames
DRIFT_SLOPE = 1.0           # counts per 1,000 frames, uniform half-width
GAIN_RANGE = (0.8, 1.25)
FRAME_RATE = 500


@dataclass
class Traces:
    samples: np.ndarray     # [frame, well, channel] uint8
    states: np.ndarray      # [frame, well] true state
    pulses: np.ndarray      # rows of (well, start, end, label), end inclusive
    baseline: np.ndarray    # [frame, well, channel] true baseline, counts
    gain: np.ndarray        # [well]
    snr: str
    seed: int


def simulate_states(fp, wells, frames, rng):
    graph = Graph(fp.chain_len)
    chain = fp.chain_len
    entry = fp.entry_probabilities()
    weights = np.asarray(fp.dye_weights) / np.sum(fp.dye_weights)
    start_cdf = np.cumsum((weights[:, None] * entry[None, :]).reshape(-1))
    p_ext = np.asarray(fp.p_ext)

    # start every well at steady baseline
    states = np.empty((frames, wells), dtype=np.int64)
    state = np.full(wells, ST_B3, dtype=np.int64)
    for frame in range(frames):
        draw = rng.random(wells)
        pick = rng.random(wells)
        label = graph.state_label[state]
        position = graph.state_position[state]
        following = np.empty_like(state)

        # advance the baseline chain
        following[state == ST_B0] = ST_B1
        following[state == ST_B1] = ST_B2
        following[state == ST_B2] = ST_B3

        # leave steady baseline for a dye at its entry position
        at_rest = state == ST_B3
        entering = at_rest & (draw >= fp.p_stay)
        following[at_rest & ~entering] = ST_B3
        choice = np.minimum(np.searchsorted(start_cdf, pick[entering] * start_cdf[-1], side="right"),
                            len(start_cdf) - 1)
        dye, offset = np.divmod(choice, chain)
        following[entering] = graph.dye_state(0, 1) + dye * chain + offset

        # walk the chain, then stay at its end geometrically
        walking = (label >= 0) & (position < chain)
        following[walking] = state[walking] + 1
        at_end = (label >= 0) & (position == chain)
        stays = at_end & (draw < p_ext[np.maximum(label, 0)])
        following[stays] = state[stays]
        following[at_end & ~stays] = ST_B0

        state = following
        states[frame] = state
    return states


def find_pulses(states, graph):
    """Runs of dye states, as rows of (well, start, end, label)."""
    labels = graph.state_label[states]
    frames, wells = labels.shape
    padded = np.full((frames + 2, wells), -1, dtype=np.int64)
    padded[1:-1] = labels
    rows = []
    for well in range(wells):
        column = padded[:, well]
        changes = np.flatnonzero(column[1:] != column[:-1])
        for begin, finish in zip(changes[:-1], changes[1:]):
            if column[begin + 1] >= 0:
                rows.append((well, begin, finish - 1, column[begin + 1]))
    return np.array(rows, dtype=np.int64).reshape(-1, 4)


def stay_for_rate(fp, rate):
    """Probability of staying at steady baseline that gives a mean of rate
    pulses per well and frame. A cycle is the stay at steady baseline, the
    walk from the entry position to the chain's end, the stay at the end and
    the three baseline steps back."""
    entry = fp.entry_probabilities()
    walk = float(np.sum(entry * (fp.chain_len - np.arange(fp.chain_len))))
    weights = np.asarray(fp.dye_weights) / np.sum(fp.dye_weights)
    p_ext = np.asarray(fp.p_ext)
    dwell = float(np.sum(weights * p_ext / (1.0 - p_ext)))
    baseline = 1.0 / rate - walk - dwell - 3.0
    if baseline <= 1.0:
        raise ValueError(f"a rate of {rate} pulses per well and frame leaves no time at baseline")
    return 1.0 - 1.0 / baseline


def generate(snr="mid", wells=16, frames=128, seed=1, chain_len=CHAIN_LEN, rate=None):
    fp = model_for(snr, chain_len=chain_len)

    # set the mean pulse rate per well and second, at 500 frames/s
    if rate is not None:
        fp = replace(fp, p_stay=stay_for_rate(fp, rate / FRAME_RATE))
    graph = Graph(chain_len)
    rng = np.random.default_rng([seed, wells, frames, list(SNR_LEVELS).index(snr)])
    states = simulate_states(fp, wells, frames, rng)

    # draw baseline drift and gain per well
    offset = np.asarray(fp.init_baseline) + rng.uniform(-BASELINE_SPREAD, BASELINE_SPREAD, (wells, 2))
    amplitude = rng.uniform(0.0, DRIFT_AMPLITUDE, (wells, 2))
    period = rng.uniform(*DRIFT_PERIOD, (wells, 2))
    phase = rng.uniform(0.0, 2 * np.pi, (wells, 2))
    slope = rng.uniform(-DRIFT_SLOPE, DRIFT_SLOPE, (wells, 2)) / 1000.0
    time = np.arange(frames, dtype=float)[:, None, None]
    baseline = offset + amplitude * np.sin(2 * np.pi * time / period + phase) + slope * time
    gain = rng.uniform(*GAIN_RANGE, wells)

    # add dye signal and correlated noise
    signal = gain[:, None, None] * fp.mu[None, :, :]
    signal = np.concatenate([np.zeros((wells, 1, 2)), signal], axis=1)
    cov = signal_covariance(signal)
    lower = np.linalg.cholesky(cov)
    classes = graph.state_class[states]
    well_index = np.arange(wells)[None, :]
    noise = np.einsum("fwij,fwj->fwi", lower[well_index, classes], rng.standard_normal((frames, wells, 2)))
    values = baseline + signal[well_index, classes] + noise
    samples = np.clip(np.rint(values), 0, 255).astype(np.uint8)

    return Traces(samples=samples, states=states, pulses=find_pulses(states, graph),
                  baseline=baseline, gain=gain, snr=snr, seed=seed)
