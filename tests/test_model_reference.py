"""Bit-exact model against a plain per-well reading of the detector arithmetic"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.fixed import FixedLane, init_context  # noqa: E402
from model.hmm import CHAIN_LEN  # noqa: E402
from model.params import model_for, quantize  # noqa: E402
from model.traces import generate  # noqa: E402

CHAIN = CHAIN_LEN
STATES = 4 + 4 * CHAIN
INVALID = STATES


def dye_state(k, j):
    return 4 + CHAIN * (k - 1) + (j - 1)


def reference_graph(q):
    """Predecessors and edge costs typed in from the state table."""
    preds = {0: [(dye_state(k, CHAIN), q["t_end"][k - 1]) for k in range(1, 5)],
             1: [(0, 0)], 2: [(1, 0)], 3: [(2, 0), (3, q["t_stay"])]}
    for k in range(1, 5):
        preds[dye_state(k, 1)] = [(3, q["t_start"][k - 1][0])]
        for j in range(2, CHAIN):
            preds[dye_state(k, j)] = [(dye_state(k, j - 1), 0), (3, q["t_start"][k - 1][j - 1])]
        preds[dye_state(k, CHAIN)] = [(dye_state(k, CHAIN - 1), 0), (dye_state(k, CHAIN), q["t_ext"][k - 1]),
                                      (3, q["t_start"][k - 1][CHAIN - 1])]
    return preds


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def sat_s(v, n):
    return clamp(v, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def label_of(s):
    return -1 if s == INVALID or s < 4 else (s - 4) // CHAIN


def position_of(s):
    return (s - 4) % CHAIN + 1


def reference_block(q, block, well, ctx, ctx_valid, restart, fault, valid, x):
    preds = reference_graph(q)
    mu = q["mu"]

    # group start
    if ctx_valid:
        b = [ctx["baseline0"], ctx["baseline1"]]
        g = ctx["gain"]
    else:
        b = list(q["init_baseline"])
        g = q["init_gain"]
    mean = [list(b)] + [[clamp(b[c] + ((g * mu[k][c]) >> 12), 0, 65535) for c in range(2)]
                        for k in range(4)]
    use_state = ctx_valid and ctx["state_valid"] and not restart
    m = [q["p_init"]] * STATES if use_state else [0] * STATES
    if use_state:
        m[ctx["state"]] = 0
    best = m.index(0)

    # add-compare-select
    survivors = []
    for f in range(128):
        if not valid[f]:
            survivors.append(("restart", best))
            continue
        if f > 0 and not valid[f - 1]:
            m = [0] * STATES
        e = []
        for k in range(5):
            d = [(x[f][c] << 8) - mean[k][c] for c in range(2)]
            qd = [v >> 4 for v in d]
            quad = (q["coef_a"][k] * ((qd[0] * qd[0]) >> 8) + q["coef_b"][k] * ((qd[0] * qd[1]) >> 8)
                    + q["coef_e"][k] * ((qd[1] * qd[1]) >> 8))
            e.append(clamp(q["coef_c"][k] + (quad >> q["quad_shift"]), 0, 1023))
        raw, choice = [], []
        for s in range(STATES):
            cands = [m[p] + t for p, t in preds[s]]
            i = cands.index(min(cands))
            choice.append(i)
            raw.append(cands[i] + e[0 if s < 4 else 1 + label_of(s)])
        low = min(raw)
        m = [min(r - low, (1 << 14) - 1) for r in raw]
        best = m.index(0)
        survivors.append(("valid", choice))

    # trace back
    committed = [None] * 128
    cur = best
    for f in range(127, -1, -1):
        kind, value = survivors[f]
        if kind == "valid":
            committed[f] = cur
            cur = preds[cur][value[cur]][0]
        else:
            committed[f] = INVALID
            cur = value

    # pulse former
    records = []
    first = 96 * block
    prev = ctx["state"] if use_state else INVALID
    p = dict(open=bool(ctx_valid and ctx["pulse_open"]))
    for name in ("label", "start", "sum0", "sum1", "truncated", "continued", "fault"):
        p[name] = ctx["pulse_" + name] if ctx_valid else 0

    def close(end, flags):
        width = end - p["start"] + 1
        if width <= 0:
            return
        if p["fault"] or fault:
            flags |= 1
        if p["truncated"]:
            flags |= 8
        amp = tuple(sat_s(((p["sum" + str(c)] << 8) // width) - b[c], 16) for c in range(2))
        records.append((well, p["start"], width, p["label"], amp, flags))

    if p["open"] and restart:
        close(first - 1, 2 | 8)
        p["open"] = False
    for f in range(96):
        F = first + f
        s = committed[f]
        k = label_of(s)
        cont = False
        if p["open"] and k == p["label"] and k >= 0:
            j = position_of(s)
            if j >= 2 and prev == dye_state(k + 1, j - 1):
                cont = True
            if j == CHAIN and prev == dye_state(k + 1, CHAIN):
                cont = True
        if p["open"] and not cont:
            close(F - 1, 8 if s == INVALID else 0)
            p["open"] = False
        if k >= 0 and not cont:
            p.update(open=True, label=k, start=F, sum0=0, sum1=0, truncated=int(prev == INVALID),
                     continued=0, fault=0)
        if k >= 0:
            p["sum0"] = min(p["sum0"] + x[f][0], 65535)
            p["sum1"] = min(p["sum1"] + x[f][1], 65535)
            dd = [(x[f][c] << 8) - b[c] for c in range(2)]
            r = sat_s((dd[0] * mu[k][0] + dd[1] * mu[k][1]) >> 16, 18)
            gobs = clamp((r * q["invnorm"][k]) >> 12, 0, 65535)
            g = clamp(g + ((gobs - g) >> q["gain_shift"]), 0, 65535)
        if s == 3:
            b = [clamp(b[c] + (((x[f][c] << 8) - b[c]) >> q["baseline_shift"]), 0, 65535) for c in range(2)]
        prev = s
    if p["open"] and p["start"] < first:
        close(first + 95, 4)
        p.update(start=first + 96, sum0=0, sum1=0, truncated=0, fault=0, continued=1)
    if p["open"]:
        p["fault"] = int(fault)

    last = committed[95]
    out = dict(baseline0=b[0], baseline1=b[1], gain=g, state=0 if last == INVALID else last,
               state_valid=int(last != INVALID), pulse_open=int(p["open"]))
    for name in ("label", "start", "sum0", "sum1", "truncated", "continued", "fault"):
        out["pulse_" + name] = p[name] if p["open"] else 0
    return records, out


@pytest.mark.parametrize("snr", ["low", "high"])
def test_vector_model_matches_reference(snr):
    wells, blocks = 16, 6
    q = quantize(model_for(snr))
    q_plain = {k: (v.tolist() if hasattr(v, "tolist") else v) for k, v in q.items()}
    lane = FixedLane(q)
    traces = generate(snr, wells, 96 * blocks + 32, seed=11)
    samples_all = traces.samples.copy()

    # long pulses across block boundaries, one ending right at a boundary
    level = np.rint(np.asarray(q["init_baseline"]) / 256 + 1.2 * np.asarray(q["mu"][0]) / 256)
    samples_all[60:251, 0] = level
    samples_all[50:192, 1] = level
    samples_all[192:200, 1] = np.asarray(q["init_baseline"]) // 256

    # scattered invalid frames away from those pulses, then an all-invalid block
    rng = np.random.default_rng(5)
    spare = [f for f in range(96 * blocks + 32) if not 40 <= f < 260]
    invalid = set(rng.choice(spare, 12, replace=False).tolist()) | {260, 263, 264, 480}
    invalid.discard(481)
    invalid |= set(range(96 * 3, 96 * 3 + 128))
    restart = {(2, 4), (9, 4), (3, 1)}
    faults = {1, 2}

    context = init_context(q, wells)
    context["state_valid"][5] = 0
    reference_context = [{name: int(context[name][w]) for name in context} for w in range(wells)]
    compared = continued = 0
    for block in range(blocks):
        first = 96 * block
        valid = np.array([first + f not in invalid for f in range(128)])
        samples = np.where(valid[:, None, None], samples_all[first:first + 128], 0)
        restart_now = np.array([(w, block) in restart for w in range(wells)])
        context_valid = np.array([not (block == 0 and w == 7) for w in range(wells)])
        result = lane.decode_block(block, np.arange(wells), context, samples, valid,
                                   context_valid=context_valid, restart=restart_now,
                                   fault=block in faults)
        got = sorted((r.well, r.start, r.width, r.label, r.amp, r.flags) for r in result.records)
        expected = []
        for w in range(wells):
            records, reference_context[w] = reference_block(
                q_plain, block, w, reference_context[w], bool(context_valid[w]), bool(restart_now[w]),
                block in faults, valid.tolist(), samples[:, w].astype(int).tolist())
            expected.extend(records)
        assert got == sorted(expected), f"block {block} records differ"
        for name in context:
            assert result.context[name].tolist() == [c[name] for c in reference_context], \
                f"block {block} context {name} differs"
        context = result.context
        compared += len(got)
        continued += sum(1 for r in result.records if r.flags & 4)
        print(f"{snr} block {block}: {len(got)} records agree", flush=True)
    assert compared > 50 and continued > 0
