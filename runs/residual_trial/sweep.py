# ============================================================================
# sweep.py
# Lagged correlation swept over the lags
# ============================================================================
import sys

import numpy as np

from trial import FIRST_READ, LAST_READ, LAGS_B, db, load


def sweep(name, group, pass_slots, threshold=8.0):
    data, start = load(name)
    replica, pointer, error = data["replica"], data["pointer"], data["err"]
    echo_power = (np.abs(data["echo"]) ** 2).sum(1)
    groups = [LAGS_B[i:i + group] for i in range(0, len(LAGS_B), group)]
    latest = {}
    reads_sum, reads_thr = [], []
    slot = start
    index = 0
    while slot + pass_slots <= LAST_READ:
        lags = groups[index % len(groups)]
        span = np.arange(slot, slot + pass_slots)
        symbols = replica[pointer[span][:, None] - lags[None, :]]
        ps = np.mean(np.abs(replica[pointer[span][:, None] - np.arange(8)[None, :]]) ** 2)
        power = np.array([np.abs((error[span, p][:, None] * np.conj(symbols)).mean(0)) ** 2 / ps for p in range(2)])
        bias = np.array([[np.mean(np.abs(error[span, p]) ** 2) / pass_slots] for p in range(2)])
        echo = echo_power[span].mean() / 2
        latest[index % len(groups)] = ((power - bias).sum() * 0.5 / echo,
                                       (power - bias)[power > threshold * bias].sum() * 0.5 / echo)
        slot += pass_slots
        index += 1
        if FIRST_READ <= slot <= LAST_READ and len(latest) == len(groups):
            reads_sum.append(sum(v[0] for v in latest.values()))
            reads_thr.append(sum(v[1] for v in latest.values()))
    return 65536 * np.array(reads_sum), 65536 * np.array(reads_thr), len(groups) * pass_slots


for name in sys.argv[1:]:
    data, _ = load(name)
    base = data["rho"][FIRST_READ:LAST_READ].mean()
    reference = int(data["rho_known"]) if "rho_known" in data else base
    for group, pass_slots in ((8, 64), (8, 100), (16, 128), (16, 200)):
        total_sum, total_thr, sweep_slots = sweep(name, group, pass_slots)
        for label, values in (("all lags - bias", total_sum), ("lags > 8 bias", total_thr)):
            mean = values.mean()
            print(f"{name:8s} {group:2d} lags x {pass_slots:3d} slots (sweep {sweep_slots:4d}) {label:16s} "
                  f"ext {mean:6.0f}  with RHO {base + mean:6.0f} ({db(base + mean, reference):+5.1f} dB)  "
                  f"reads {values.min() + base:6.0f} .. {values.max() + base:6.0f}")
