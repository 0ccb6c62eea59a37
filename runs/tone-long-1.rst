Long tone runs, run tone-long-1
===============================

The bench's tone test holds the 2.2 estimators to "no worse after
adapting" over 8,000 cycles, where the fit had only reached 18.9 dB (run
bench-2-2). We ran the same scene for 160,000 clk_smp cycles to see
whether a single tone at an odd multiple of 1/32 of the full rate is
corrected as far as other signals are, which run lms-settle-1 measured at
52.8 to 56.6 dB for three tones clear of the blind frequencies.

.. code-block:: text

   make bench-tone-long-2.2

The scene is that of the tone test: one complex tone of amplitude 700
through the impaired sub-ADCs of the bench (offsets up to 150 LSB, gains
0.92 to 1.08, sampling times up to 0.025 sample periods outside lane 0,
I/Q imbalance 1.06 and 4 degrees), with PREF 16 x 700^2 / 2 and
EST_FREEZE 0, fitted to the ideal tone with one complex gain over all
lanes for 1,024 cycles before adapting and at the end. The four runs took
13 s together in the project's simulator, on the 2.2 RTL at commit
dd96615 with this target added, and every one passed its own check and
the scoreboard.

======== ====================== =========== =========== =================
tone     MU_A, MU_B             fit before  fit after   cycles
======== ====================== =========== =========== =================
5/32     0x03030B0B, 0x03030303 13.6 dB     64.2 dB     160,000
5/32     0x04040C0C, 0x04040404 13.6 dB     53.7 dB     160,000
3/32     0x03030B0B, 0x03030303 13.6 dB     63.4 dB     160,000
7/32     0x03030B0B, 0x03030303 13.6 dB     63.6 dB     160,000
======== ====================== =========== =========== =================

.. code-block:: text

   tone at 0.15625 of the full rate, MU_A 0x03030b0b MU_B 0x03030303: 13.6 dB against the ideal tone before adapting, 64.2 dB after 160000 clk_smp cycles
   tone at 0.15625 of the full rate, MU_A 0x04040c0c MU_B 0x04040404: 13.6 dB against the ideal tone before adapting, 53.7 dB after 160000 clk_smp cycles

With both error sets a single tone at 3/32, 5/32 or 7/32 ends at 63 to 64
dB at the list's steps and at 53.7 dB at the slower steps of the scene
that showed the fault, in the range of the three-tone scene. On the 2.1
RTL the same scene ends at 1.0 dB after 8,000 cycles and 0.0 dB after
40,000, with coefficients at their rails (run bench-2-2).

What was not run
----------------

- The pair of tones whose sum or difference is an odd multiple of 1/16
  (for example 0.2239 and -0.2864 of the full rate). The bench's tone
  scene drives one tone, and the settle scene three fixed tones.
- The long runs on the 2.1 RTL, and on any netlist.
- The tone run's watchdog is set for 8,000 cycles, so the target lengthens
  it with +skew_cycles, which only the skew run reads otherwise.
