==================================
Residual beyond the filter's taps
==================================

The bench run test=residual adds a second reflection of the own carrier, 15 dB
below the echo and 12 symbols after it, and expects the mean of eight RHO
reads over slots 2,250 to 3,000 within +/-3 dB of the reflection's ratio
(2,077 in Q0.16). The reflection lies outside the 8 taps, so the filter
cannot cancel it, and section 7.2 of the specification places it outside the
estimator's reach. The run fails and stays a listed miss. Three different
estimators have been tried on it.

Attempts
========

The results of the three attempts are given in the following table. Taps
alone is the spread of the reads of the check of section 7.2, in dB, on an
echo that the taps can represent.

=======  ==========================================  ===================  ===========  ===========================
Attempt  Estimator                                   RHO against 2,077    Taps alone   Where
=======  ==========================================  ===================  ===========  ===========================
1        slope term alone                            -17.2 dB             \-           bench, RTL of 1cca910
2        slope and adaptation terms (section 7.1)    -8.9 dB              -1.2/+1.0    bench, RTL of ea9a8bb (r28)
3        slope or correlation of e' at the lags      +0.6 to +1.9 dB      see below    model trial, this record
         outside the taps (A and B below)
=======  ==========================================  ===================  ===========  ===========================

Attempts 1 and 2 are RTL and ran on the bench. Attempt 3 is a trial on the
reference model only, in floating point and on the one seed of each case.
No RTL was written for it.

Trial of attempt 3
==================

The trial takes e', the echo, the pointer and the replica symbols of every
symbol slot from the model's run of the cases residual and workload
(runs/residual_trial/extract.py), and adds an estimate of the residual at
the lags outside the taps to the model's own RHO. The lags are -4 and +5 to
+123 symbols from the main tap, the span of the coarse search, which is 120
lags or 240 with both sample phases. Two estimators were tried:

- A, the slope of error power against the echo power of an earlier slot,
  for each lag (runs/residual_trial/trial.py).
- B, the correlation c of e' with the replica symbol at each lag. The
  residual of a lag is abs(c)^2 over the symbol power, less the bias that
  the wanted carrier and noise leave, which is their power over the
  number of slots averaged (runs/residual_trial/trial.py, and
  runs/residual_trial/sweep.py for one correlator moved across the lags).

The commands ran in a scratch folder::

    python3 runs/residual_trial/extract.py residual workload
    python3 runs/residual_trial/trial.py residual workload
    python3 runs/residual_trial/sweep.py residual workload

The model reads RHO 291 on average over the residual case's read span
(-8.5 dB) and 152 on the workload. Some lines of the output:

.. code-block:: text

    A block, slopes > 3 sigma   extension  2902 (+1.5 dB)  with model RHO  3193 (+1.9 dB)  reads  1715 .. 3774
    A ema, slopes > 3 sigma     extension  2815 (+1.3 dB)  with model RHO  3106 (+1.7 dB)  reads  1298 .. 4498
    A ema, sum of slopes        extension  1347 (-1.9 dB)  with model RHO  1638 (-1.0 dB)  reads -1551 .. 4849
    B ema, all lags - bias      extension  2087 (+0.0 dB)  with model RHO  2378 (+0.6 dB)  reads  1844 .. 2402
    B ema, lags > 8 bias        extension  2115 (+0.1 dB)  with model RHO  2406 (+0.6 dB)  reads  1774 .. 2362
    workload  A ema, sum of slopes   with model RHO  -357
    workload  A ema, slopes > 3 sigma with model RHO  204 (+1.3 dB)
    workload  B ema, all lags - bias with model RHO   165 (+0.4 dB)
    residual  8 lags x 100 slots (sweep 1500) lags > 8 bias  with RHO 1992 (-0.2 dB)  reads 1992 .. 1992
    workload 16 lags x 128 slots (sweep 1024) lags > 8 bias  with RHO  321 (+3.3 dB)

The slope of A is noisy, and the echo power of neighbouring slots is
correlated, so lags 11 and 13 read +664 and +441 beside the reflection's lag.
A plain sum over the lags reads negative on the workload. A sum over the
lags above three standard deviations reads +1.7 dB (exponential averages) or
+1.9 dB (the 1,024 slots before each read) on the residual case, but single
reads reach 4,498 (+3.4 dB) up to slot 2,677, and the exponential form adds
1.3 dB on the workload. A needs a history of 120 echo powers, 120 covariance
averages and about 15 multipliers, some 8,500 flip-flops and 10,000 to 20,000
cells. B reads the reflection within 0.6 dB and adds 0.4 dB or less on the
workload when every lag is correlated at once. That takes 240 complex
correlators, about 14,400 accumulator flip-flops and a register window of
127 symbols in place of 12, some 65,000 to 70,000 cells.

Neither fits the block. At about 55 um2 a scan flip-flop, A's flip-flops
alone add some 0.47 mm2 to the 2.37 mm2 of cells, taps and macros that r28's
core holds. The core would then be about 63% full, or the die about 5.7e6 um2
at 53%, against the outline's goal of 4.77e6 to 4.95e6 um2 at 53% +/- 1.

One correlator of 8 or 16 lags moved across the lags fits in about 6,000
cells, but each lag is then averaged over only 100 to 200 slots once per
sweep of 1,000 to 1,600 slots. Its bias is then large, and a threshold that
keeps the noise out either misses the reflection or, on about one sweep in
twelve, takes a lag of noise for a residual (+3.3 dB on the workload at 16
lags and 128 slots). The swept form also needs a replica read at lags back
to the pointer less 126, so the window's ready would fall at 897 unread
symbols in place of 1,011.

Outcome
=======

No estimator that fits the block reads the reflection within +/-3 dB
without reading a false residual elsewhere. The weight of the demapper
does not depend on it: the noise tracker averages the nearest-point distance
less r_scaled (specification, section 9), so a residual that r leaves out is
taken up by sigma^2, and one that r counts is not counted twice. r is
written as rho times the symbol's own echo power, which follows the residual
of the taps but not that of a reflection from other symbols, so a reflection
read into rho would also be weighted by the wrong symbol's power.
test=residual stays in the bench as it is and remains a listed miss in
signoff/pending, so the bench, gatesim, mutants and coverage checks stay
open. Its best figure is -8.9 dB (attempt 2).

Not checked: attempt 3 ran on one seed of each case, in floating point, and
the cell counts are estimates from the register and multiplier counts, not
from synthesis.
