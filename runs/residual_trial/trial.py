# ============================================================================
# trial.py
# Lagged slope and correlation beyond the taps
# ============================================================================
import sys
import warnings

import numpy as np

# Slots before the first average are 0, and their ratios are not read
warnings.simplefilter("ignore", RuntimeWarning)

ALPHA = 2.0 ** -8
FIRST_READ, LAST_READ = 2250, 3000
BLOCK = 1024

# out-of-tap lags relative to the main tap: -4..+123 less the 8 tap lags (-3..+4)
LAGS_A = np.array([-4] + list(range(5, 124)))
# same span as tap index (main tap 3): -1 and 8..126
LAGS_B = np.array([-1] + list(range(8, 127)))


def db(value, reference):
    return 10 * np.log10(value / reference) if value > 0 else float("-inf")


def load(name):
    data = np.load(f"{name}.npz")
    valid = data["valid"]
    start = int(np.argmax(valid))
    assert valid[start:].all() and len(data["steps"]) == 0
    return data, start


def candidate_a(data, start):
    echo_power = (np.abs(data["echo"]) ** 2).sum(1)
    error_power = (np.abs(data["err"]) ** 2).sum(1)
    slots = len(echo_power)
    lag_count = len(LAGS_A)
    my = me = cyy = czz = 0.0
    cov = np.zeros(lag_count)
    ema = {"sum": np.zeros(slots), "pos": np.zeros(slots), "thr": np.zeros(slots), "lag12": np.zeros(slots)}
    lag12 = int(np.where(LAGS_A == 12)[0][0])
    shift = -LAGS_A.min()
    # Z is delayed by 4 slots so that lag -4 needs no future X
    for n in range(start + shift, slots):
        z = error_power[n - shift]
        history = echo_power[n - shift - LAGS_A]
        x0 = echo_power[n - shift]
        if n >= start + shift + 128:
            deviation_x = history - my
            deviation_z = z - me
            cov += (deviation_z * deviation_x - cov) * ALPHA
        dx0 = x0 - my
        dz0 = z - me
        my += dx0 * ALPHA
        me += dz0 * ALPHA
        cyy += (dx0 * dx0 - cyy) * ALPHA
        czz += (dz0 * dz0 - czz) * ALPHA
        slope = cov / cyy
        sigma = np.sqrt(czz / cyy * ALPHA / (2 - ALPHA))
        ema["sum"][n] = slope.sum()
        ema["pos"][n] = np.maximum(slope, 0).sum() - lag_count * sigma / np.sqrt(2 * np.pi)
        ema["thr"][n] = slope[slope > 3 * sigma].sum()
        ema["lag12"][n] = slope[lag12]

    # block average over the 1,024 slots before each read
    block = {}
    for read in range(FIRST_READ, LAST_READ + 1, 32):
        span = np.arange(read - BLOCK, read)
        x = echo_power[span]
        z = error_power[span]
        lagged = echo_power[span[:, None] - LAGS_A[None, :]]
        slope = ((z - z.mean())[:, None] * (lagged - lagged.mean(0))).mean(0) / x.var()
        sigma = np.sqrt(z.var() / x.var() / BLOCK)
        block[read] = (slope.sum(), np.maximum(slope, 0).sum() - lag_count * sigma / np.sqrt(2 * np.pi),
                       slope[slope > 3 * sigma].sum(), slope[lag12])
    return ema, block


def candidate_b(data, start):
    replica = data["replica"]
    pointer = data["pointer"]
    error = data["err"]
    echo_power = (np.abs(data["echo"]) ** 2).sum(1)
    slots = len(pointer)
    lag_count = len(LAGS_B)
    correlation = np.zeros((2, lag_count), complex)
    error_power = np.zeros(2)
    symbol_power = my = 0.0
    reflection_lags = (LAGS_B >= 12) & (LAGS_B <= 19)
    ema = {k: np.zeros(slots) for k in ("sum", "thr", "lag12")}
    bias_factor = ALPHA / (2 - ALPHA)
    for n in range(start, slots):
        symbols = replica[pointer[n] - LAGS_B]
        window = replica[pointer[n] - np.arange(8)]
        symbol_power += (np.mean(np.abs(window) ** 2) - symbol_power) * ALPHA if n > start else np.mean(np.abs(window) ** 2)
        my += (echo_power[n] - my) * ALPHA
        for phase in range(2):
            e = error[n, phase]
            correlation[phase] += (e * np.conj(symbols) - correlation[phase]) * ALPHA
            error_power[phase] += (abs(e) ** 2 - error_power[phase]) * ALPHA
        power = np.abs(correlation) ** 2 / symbol_power
        bias = error_power[:, None] * bias_factor
        excess = power - bias
        per_sample = 0.5
        ema["sum"][n] = per_sample * excess.sum() / (my / 2)
        ema["thr"][n] = per_sample * excess[power > 8 * bias].sum() / (my / 2)
        ema["lag12"][n] = per_sample * excess[:, reflection_lags].sum() / (my / 2)

    block = {}
    for read in range(FIRST_READ, LAST_READ + 1, 32):
        span = np.arange(read - BLOCK, read)
        symbols = replica[pointer[span][:, None] - LAGS_B[None, :]]
        ps = np.mean(np.abs(replica[pointer[span][:, None] - np.arange(8)[None, :]]) ** 2)
        excess = np.zeros((2, lag_count))
        power = np.zeros((2, lag_count))
        bias = np.zeros((2, 1))
        for phase in range(2):
            e = error[span, phase]
            c = (e[:, None] * np.conj(symbols)).mean(0)
            power[phase] = np.abs(c) ** 2 / ps
            bias[phase] = np.mean(np.abs(e) ** 2) / BLOCK
        excess = power - bias
        echo = echo_power[span].mean() / 2
        block[read] = (0.5 * excess.sum() / echo, 0.5 * excess[power > 8 * bias].sum() / echo,
                       0.5 * excess[:, reflection_lags].sum() / echo)
    return ema, block


def report(name, known):
    data, start = load(name)
    rho = data["rho"]
    base = rho[FIRST_READ:LAST_READ].mean()
    reference = known if known else base
    print(f"== {name}: echo valid from slot {start}, model RHO mean {base:.0f} over {FIRST_READ}..{LAST_READ}"
          + (f", {db(base, known):+.1f} dB against {known}" if known else ""))

    def line(label, values):
        values = 65536 * np.asarray(values)
        mean = values.mean()
        total = base + mean
        print(f"  {label:32s} extension {mean:8.0f} ({db(mean, reference) if mean > 0 else float('nan'):+6.1f} dB)"
              f"  with model RHO {total:8.0f} ({db(total, reference):+6.1f} dB)"
              f"  reads {values.min():8.0f} .. {values.max():8.0f}")

    ema, block = candidate_a(data, start)
    reads = list(range(FIRST_READ, LAST_READ + 1, 32))
    window = slice(FIRST_READ, LAST_READ)
    for key, text in (("lag12", "A ema, lag 12 alone"), ("sum", "A ema, sum of slopes"),
                      ("pos", "A ema, sum max(.,0) - bias"), ("thr", "A ema, slopes > 3 sigma")):
        line(text, ema[key][window])
    for index, text in ((3, "A block, lag 12 alone"), (0, "A block, sum of slopes"),
                        (1, "A block, sum max(.,0) - bias"), (2, "A block, slopes > 3 sigma")):
        line(text, [block[r][index] for r in reads])

    ema, block = candidate_b(data, start)
    for key, text in (("lag12", "B ema, lags 12..19 alone"), ("sum", "B ema, all lags - bias"),
                      ("thr", "B ema, lags > 8 bias")):
        line(text, ema[key][window])
    for index, text in ((2, "B block, lags 12..19 alone"), (0, "B block, all lags - bias"),
                        (1, "B block, lags > 8 bias")):
        line(text, [block[r][index] for r in reads])


if __name__ == "__main__":
    for case_name in sys.argv[1:]:
        known = int(np.load(f"{case_name}.npz")["rho_known"]) if case_name == "residual" else None
        report(case_name, known)
