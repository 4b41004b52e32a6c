"""Floating-point detector lane"""

import numpy as np

from .fixed import CONTEXT_FIELDS, FixedLane
from .hmm import ST_B3, Graph


class FloatLane(FixedLane):
    """The lane algorithm with true log-likelihoods in nats and float tracking."""

    metric_dtype = np.float64
    sample_dtype = np.float64
    unreachable = 1e30

    def __init__(self, fp):
        self.fp = fp
        self.graph = Graph(fp.chain_len)
        self.costs = self.graph.cost_table(fp.t_stay(), fp.t_start(), fp.t_ext(), fp.t_end(),
                                           dtype=np.float64)
        self.p_init = fp.p_init
        self.init_baseline = np.asarray(fp.init_baseline, dtype=float)
        self.init_gain = float(fp.init_gain)
        self.precision = np.linalg.inv(fp.cov)
        self.log_norm = 0.5 * np.log(np.linalg.det(2 * np.pi * fp.cov))
        self.mu_norm = (fp.mu ** 2).sum(axis=1)

    def class_means(self, baseline, gain):
        return self.fp.class_means(baseline, gain)

    def emissions(self, samples, means):
        d = samples[:, :, None, :] - means[None]
        p = self.precision
        quad = (p[:, 0, 0] * d[..., 0] ** 2 + 2 * p[:, 0, 1] * d[..., 0] * d[..., 1]
                + p[:, 1, 1] * d[..., 1] ** 2)
        return 0.5 * quad + self.log_norm

    def normalize(self, raw):
        return raw - raw.min(axis=1, keepdims=True)

    def add_sample(self, total, value):
        return total + value

    def track_gain(self, x, baseline, gain, dye):
        mu = self.fp.mu[dye]
        observed = np.maximum(((x - baseline) * mu).sum(axis=1) / self.mu_norm[dye], 0.0)
        return gain + (observed - gain) * 2.0 ** -self.fp.gain_shift

    def track_baseline(self, x, baseline):
        return baseline + (x - baseline) * 2.0 ** -self.fp.baseline_shift

    def amplitude(self, total, width, baseline):
        return float(total) / width - float(baseline)


def init_float_context(fp, wells, state=ST_B3, state_valid=1):
    context = {name: np.zeros(wells, dtype=np.int64) for name in CONTEXT_FIELDS}
    for name in ("baseline0", "baseline1", "gain", "pulse_sum0", "pulse_sum1"):
        context[name] = np.zeros(wells, dtype=float)
    context["baseline0"][:] = fp.init_baseline[0]
    context["baseline1"][:] = fp.init_baseline[1]
    context["gain"][:] = fp.init_gain
    context["state"][:] = state
    context["state_valid"][:] = state_valid
    return context
