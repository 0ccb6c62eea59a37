LMS settling, run lms-settle-1
==============================

The specification gives the LMS update and its loop bound, but no settling
time and no residual error. We measured both for one scene on the 2.2 RTL
with the top's bench, whose scoreboard held every output row and register
read to the reference model throughout.

Scene
-----

The settle run of the bench drives three complex tones, I = a cos(2 pi f m
+ phi) and Q = a sin(2 pi f m + phi) for full-rate sample m. No tone sits
on a multiple of 1/16 of the full rate, and no sum or difference of two
tones on a multiple of 1/8, so none of them is a signal that a blind
calibration of the interleave cannot see through.

======== ====================== ========= ===========
tone     f, cycles per sample   a, LSB    phi, rad
======== ====================== ========= ===========
1        0.0721                 400       0.3
2        -0.1883                300       1.1
3        0.2313                 250       -2.0
======== ====================== ========= ===========

Each sub-ADC has its own offset (up to 150 LSB), gain (0.92 to 1.08) and
sampling time (up to 0.025 sample periods, none in lane 0), and the
converter pair has an I/Q imbalance of 1.06 in gain and 4 degrees in
phase. The values per lane are in the bench's impair_adcs task, which the
tone test uses as well. The input is free of noise apart from rounding to
12 bits.

Every lane starts from its reset coefficients and adapts with EST_FREEZE 0
and PREF 2,500,000 (16 times the mean power of I). Two step settings were
run, 163,840 clk_smp cycles each:

- A: MU_A 0x03030A0A, MU_B 0x03030303 (the settle run's own setting).
- B: MU_A 0x02020909, MU_B 0x02020202, every step doubled.

Method
------

For each window of 1,024 clk_smp cycles the bench fits the output of all
lanes to the ideal signal with one complex gain and prints the ratio of
the fitted signal to the error left, in dB. We take as final fit the mean
of the last eight windows, and a setting as settled from the first window
after which no window is more than 1 dB below that.

Over the last 8,192 cycles, and over 8,192 cycles before adapting, the
bench also projects each lane's I and Q output onto every tone. From that
it gives, per lane, the residual offset in ADC LSB, the gain against the
mean of the lanes, the sampling time against lane 0 and the imbalance of Q
against I. The table gives the worst lane. Before adapting these figures
return the injected impairments (offset 150.1 LSB, sampling time 0.0257
sample periods, I/Q phase 4.70 degrees), which checks the method. Note
that the I/Q gain of a lane also holds that lane's own gain difference of
its I and Q sub-ADCs.

Results
-------

Command ``make bench-settle-2.2`` on the commit that adds this record.
The 2.2 copy came from eco/r2_2/r2_2.mk, read with an extra ``-f`` because
the Makefile did not include it yet. Both runs passed (BENCH PASS) in the
project's simulator, in 7.4 s together.

================================ =============== =============== ===============
figure                           before          A               B
================================ =============== =============== ===============
fit to the ideal signal, dB      11.8            56.6            52.8
within 3 dB of final, cycles     \-              49,152          22,528
within 1 dB of final, cycles     \-              65,536          27,648
within 1 dB of final, us         \-              59.5            25.1
offset I / Q, LSB                150.1 / 150.1   0.10 / 0.11     0.10 / 0.11
gain I / Q, %                    8.67 / 8.64     0.073 / 0.076   0.072 / 0.077
sampling time I / Q, samples     0.0257 / 0.0257 0.0010 / 0.0014 0.0012 / 0.0014
I/Q gain, %                      18.35           0.118           0.123
I/Q phase, degrees               4.70            0.092           0.094
================================ =============== =============== ===============

The times in us are at the 0.908 ns clk_smp period. Doubling every step
settles in less than half the time and leaves a fit 3.8 dB lower, while
the residuals hardly change. We take the lower fit to come from the
coefficients moving from update to update with the larger steps, which
the residuals, as averages over 8,192 cycles, do not show.

.. code-block:: text

   settle cycles 0 fit 11.80 dB
   settle MU_A 0x03030a0a MU_B 0x03030303 PREF 2500000
   settle cycles 16384 fit 28.47 dB
   settle cycles 49152 fit 53.59 dB
   settle cycles 65536 fit 55.57 dB
   settle cycles 163840 fit 56.55 dB
   after adapting worst time Q (samples) 0.0014
   after adapting worst I/Q phase (deg) 0.0922

A scratch run of setting A on the 2.0 RTL, with the file list of
``make bench-tone-bad-2.0``, reached a final fit of 51.1 dB, within 1 dB
from 44,032 cycles. That run fails on the model compare, as it must,
since the model follows the 2.2 update.

What was not measured
---------------------

- Other scenes and signal levels, noise at the input, and the settling
  after a change of the impairments while the estimators run.
- The netlists. The figures are from the RTL.
- The signoff simulator. Only the project's simulator ran the settle run.
