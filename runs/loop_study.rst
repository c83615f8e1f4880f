Code loop gains and chip-rate offset
====================================

This study ran one clean channel through the reference model, from ADC words to the loop unit, to find the
LOOP_GAINS values with which the code loop (Specification, Code loop) locks and holds lock at each FE_SHIFT, and
the chip-rate offset that the loop then follows.
It was run with the command below, which wrote ``runs/loop_study.tsv`` and the summary from which the figures
below are taken.
The run took 777 s (13 minutes) on 4 processes while other jobs shared the machine.

::

   python3 scripts/loop_study.py --jobs 4 --table runs/loop_study.tsv --summary /var/cache/taranto_ocm/loop_study/summary.txt

Runs
----

Each run makes the ADC words of one pilot and nothing else.
The pilot is a 450 kHz tone (TONE_WORD ``2^30``) carrying a Gold code at eight conversions per chip, with the
DBPSK bits of ID frames sent back to back, and there is no noise, DC offset or second channel.
The ADC peak for a baseband amplitude ``a`` at FE_SHIFT ``s`` is ``a x 2^(10+s) / 4094``, and only levels with
a peak of at most 8191 are run.

The model has no input for a chip-rate offset, so the script resamples the code instead.
Conversion ``n`` takes chip ``floor((n - n0) x (1 + ppm x 1e-6) / 8)``, and the data bits change at the epochs of
this resampled code.
A positive offset is therefore a code faster than 225 kchip/s against the ADC clock, which needs a positive
``code_rate`` (one step is 30.5 ppm).
The carrier stays at 450 kHz.

The model's front end turns the words into baseband samples.
A capture of 2,048 samples from sample 2,046 is searched with the model's ``search_code``, and the channel is
started as CHAN_START does, at the first sample whose ``sample_index`` equals the result's ``epoch_index`` at least
512 samples after the capture.
``Chip.visit`` then runs the channel sample by sample with the loop unit's update at each epoch, lock_shift 1
and the tone loop off.

Every point has four runs.
Run ``r`` puts the chip edge ``r`` conversions into a baseband sample, so run 0 is aligned and run 2 is half a
sample off.
The code (one of six seeds), the ID, the carrier phase, the position in the code and the delay of the first
flag (0 to 3 periods) come from Python's generator seeded with the amplitude and the run number.
The same four runs therefore recur at every FE_SHIFT, gain pair and offset.

A run passes the gains study when its status is locked at every epoch from the third (the first at which
``lock_count`` can reach 3) to the 44th, and a good frame with the sent ID arrives.
A run holds an offset when it is locked at epochs 3 to 11, which span eight code periods, and no ID is needed.

.. list-table:: Points run
   :header-rows: 1
   :widths: 14 62 24

   * - part
     - points
     - runs
   * - gains
     - FE_SHIFT 8 to 11, baseband amplitudes 2, 3, 5, 8, 12, 20, 31, 50, 80 and 125 within the ADC's range
       (33 levels), K_phase 0 to 8 and K_rate 8 and 12 to 15, 44 code periods
     - 5,400
   * - offset
     - FE_SHIFT 8, amplitudes 2, 5, 12, 31, 80 and 125, the candidate gains at 0, ±50, ±100, ±200, ±300, ±400
       and ±600 ppm, then the chosen gains bisected to 10 ppm or less, 11 code periods
     - 1,132
   * - observed
     - K_phase 5 to 7 and K_rate 13 to 15 at -188, -80, +50, +172, +250 and +400 ppm, the same amplitudes
     - 1,296

The candidates are the gain pairs that pass every run at every level.
Among them the script chooses the one whose coarse offset limit is widest in the worst direction, then summed over
all directions.

Gains
-----

K_rate 15 with K_phase 0, 1 or 2 passed all 132 runs, at every level and every FE_SHIFT.
K_rate 14 with the same K_phase failed only at amplitude 125 (2 of 4 runs), and every other pair lost some runs.
The chosen gains are K_phase 0 and K_rate 15 (LOOP_GAINS bits 7:0 ``8'hF0``), whose offset range was 2,650 ppm
summed over the twelve directions of the coarse sweep, against 2,400 for K_phase 1 and 2,350 for K_phase 2.

.. list-table:: Runs passed by baseband amplitude, every FE_SHIFT that reaches it, gains K_phase/K_rate
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - amplitude
     - 4/8 (reset)
     - 6/14
     - 8/15
     - 5/13
     - 3/15
     - 2/14
     - 0/15
   * - 2
     - 4/16
     - 11/16
     - 11/16
     - 11/16
     - 11/16
     - 16/16
     - 16/16
   * - 3
     - 4/16
     - 10/16
     - 10/16
     - 10/16
     - 15/16
     - 16/16
     - 16/16
   * - 5
     - 4/16
     - 12/16
     - 12/16
     - 16/16
     - 16/16
     - 16/16
     - 16/16
   * - 8
     - 4/16
     - 15/16
     - 15/16
     - 12/16
     - 16/16
     - 16/16
     - 16/16
   * - 12
     - 4/16
     - 16/16
     - 12/16
     - 8/16
     - 16/16
     - 16/16
     - 16/16
   * - 20
     - 3/12
     - 9/12
     - 12/12
     - 6/12
     - 12/12
     - 12/12
     - 12/12
   * - 31
     - 3/12
     - 3/12
     - 10/12
     - 3/12
     - 12/12
     - 12/12
     - 12/12
   * - 50
     - 2/8
     - 4/8
     - 2/8
     - 2/8
     - 8/8
     - 8/8
     - 8/8
   * - 80
     - 1/4
     - 1/4
     - 1/4
     - 1/4
     - 4/4
     - 4/4
     - 4/4
   * - 125
     - 1/4
     - 1/4
     - 1/4
     - 1/4
     - 4/4
     - 2/4
     - 4/4

Larger K_phase fails at both ends of the range, for two reasons.
The arithmetic shift rounds toward minus infinity, so any negative D takes one from ``code_rate``, while a step up
needs D of at least ``2^K_rate``.
At amplitudes 2 and 3, D cannot reach 2^14, because the full correlation is at most about 2,900 times the
amplitude.
With K_rate 14 or 15 ``code_rate`` therefore settles at -1, and only the phase correction can make up the slip of
0.03 chip per period.
At K_phase 6 to 8 it cannot, and those runs lost lock after 35 to 38 periods.
At amplitudes of 20 and more the phase term is too weak to damp the rate term, and the code error swings further
in each cycle until lock is lost, after 8 to 41 periods at K_phase 6 to 8 with K_rate 14 or 15.
In the trace of run 1 at amplitude 31 with K_phase 6 and K_rate 14 (``--trace 31 1 6 14``) the error swings to
+0.60, -0.44 and +1.17 chips, where lock is lost at epoch 20.
With K_phase 0 the correction is D itself, clamped to a quarter chip and to the chip boundary, and the code error
stayed within 0.67 chip from the third epoch on in every run.

The loop sees only baseband samples, so FE_SHIFT acts only through the ADC peak that gives a baseband level.
Of the 360 gain and amplitude points run at more than one FE_SHIFT, 305 gave the same count at every setting.
The other 55 differ by one run, at pairs that fail elsewhere too, 42 of them at amplitudes 2 and 3.

.. list-table:: FE_SHIFT settings with the chosen gains
   :header-rows: 1
   :widths: 12 20 20 48

   * - FE_SHIFT
     - amplitudes run
     - ADC peak
     - pairs that passed every run at every level run
   * - 8
     - 2 to 125
     - 128 to 8,004
     - 0/15, 1/15, 2/15
   * - 9
     - 2 to 50
     - 256 to 6,403
     - K_phase 0 to 2 with K_rate 13 to 15
   * - 10
     - 2 to 31
     - 512 to 7,940
     - K_phase 0 to 2 with K_rate 13 to 15
   * - 11
     - 2 to 12
     - 1,025 to 6,147
     - K_phase 0 to 2 with K_rate 12 to 15

Every setting serves the ADC peaks that put the baseband amplitude between 2 and 125.
FE_SHIFT 8 alone covers peaks from 128 to 8,004, nearly full scale, and 9, 10 and 11 cover the top of the ADC's
range at baseband amplitudes of at most 64, 32 and 16.
Because the offset range grows with the baseband amplitude (below), the setting to use is the smallest that keeps
the baseband peak at or below 125, which is 8 for a pilot near full scale.

Chip-rate offset
----------------

With K_phase 0 and K_rate 15 at FE_SHIFT 8, the four runs of each amplitude held lock for eight code periods
over the ranges below.
Each limit is the last offset at which all four runs held, with the first at which one was lost.
The limits are those of these four runs, whose codes, carrier phases and code positions are fixed by the
amplitude and the run number (Runs), and not ranges that every channel holds: near the ends, lock depends on the
code and the chip phase.
At amplitude 2, run 0 was lost at -212 and +68 ppm while run 1 held at -300 and at +200 ppm, and at amplitude 125
three of the four runs still held at +400 ppm and one at -600 ppm (``runs/loop_study.tsv``).

.. list-table:: Offset held for eight code periods, K_phase 0, K_rate 15, FE_SHIFT 8 (ppm)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - amplitude
     - ADC peak
     - held down to
     - lost at
     - held up to
     - lost at
   * - 2
     - 128
     - -206
     - -212
     - +62
     - +68
   * - 5
     - 320
     - -268
     - -275
     - +150
     - +156
   * - 12
     - 768
     - -293
     - -300
     - +200
     - +206
   * - 31
     - 1,985
     - -350
     - -356
     - +275
     - +281
   * - 80
     - 5,123
     - -450
     - -456
     - +293
     - +300
   * - 125
     - 8,004
     - -468
     - -475
     - +293
     - +300

The range is wider on the negative side for the same reason of rounding.
A slow code drives D negative and ``code_rate`` follows it at once, down to -11 at the limits for amplitudes 2
to 12 and to -34 at amplitude 125.
A fast code can raise ``code_rate`` only when D reaches 2^15.
At amplitudes 12 and below ``code_rate`` never rose above 1 at a positive offset, so the phase correction alone
followed the code, at most a quarter chip per period.
Note that the lock flag is a loose measure near the limits.
The code error from the third epoch on reached 0.380 to 0.674 chip at the positive limits and 0.955 to 1.275 chips
at the negative ones while every status was still locked.

Reported observations
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - observation
     - found
     - status
   * - Reset gains, amplitude 5 to 50: lock lost within four periods in 5 of 8 runs, ``code_rate`` driven to
       hundreds by a dropped negative correction
     - 18 of 24 runs lost lock, at epochs 3 to 8 (9 of them by epoch 4), and only the aligned run held at each
       level. ``code_rate`` ranged from -209 to +232.
     - confirmed, cause corrected
   * - K_phase 6 to 8, K_rate 14 to 15, FE_SHIFT 9 or 10: 32 of 32 runs locked and decoded their ID
     - 275 of 360 runs passed. 76 lost lock, after 13 to 41 periods, and 9 held lock without a good frame.
       Only amplitude 8 passed every run.
     - not confirmed
   * - K_phase 5 to 7, K_rate 13 to 15: held at -80, +50 and -188 ppm, lost at +172 ppm and beyond
     - Runs held 187 of 216 at -80 ppm, 173 at +50 and 161 at -188, and 63, 29 and 13 of 216 at +172, +250 and
       +400. At amplitudes 80 and 125 these gains lost lock in 12 to 20 of 36 runs even at -80 and +50 ppm.
     - confirmed for the sign asymmetry, not as a reliable range

The first observation's cause needs a correction.
After a start with ``code_rate`` 0, F' is exactly 0 at the first epoch, so a negative correction is dropped
there, but ``code_rate`` takes ``D >>> 8`` whatever the clamp does.
Of the 24 runs, 7 had a negative D at the first epoch and lost their correction, and 11 had a positive D whose
correction was applied, with ``code_rate`` between +8 and +232 after it.
All 18 lost lock, and the 6 aligned runs with D = 0 held it.
The trace of run 2 at amplitude 50 (``--trace 50 2 4 8``) shows an applied correction, and run 3 a dropped one:

::

   epoch  D        F'     corr    code_phase  code_rate  locked  error_chips
       1    59392      0    3712        3712        232       0       -0.145
       2    -8596  16384    -538       15846        198       0       +7.040

   epoch  D        F'     corr    code_phase  code_rate  locked  error_chips
       1   -19456      0   -1216           0        -76       0       +0.125
       2    37514   7964    2344       10308         70       0       -2.218

The cause is the rate gain, which is about 2^7 too large for these levels (a step of 232 is 7,100 ppm).
The clamp still drops a negative first correction with any gains, but that costs at most a quarter chip, once.

Not covered
-----------

Noise was not run at any level, and neither were other channels on the port, a DC offset or signals that clip the
ADC.
K_phase 0 passes D and any noise in it straight into the code phase.
With noise, K_phase 1 or 2 may therefore do better, and both passed the same gains runs.
The carrier stayed at 450 kHz with the tone loop off, although a clock offset would move the carrier with the
code.
lock_shift stayed at 1, FE_SHIFT below 8 and above 11 was not run, nor were amplitudes below 2, K_phase above 8
or K_rate 9 to 11.
The offset limits rest on the same four runs at every offset, and no other combination of code, carrier phase,
code position and chip phase was run at them.
The gains runs lasted 44 code periods and the offset runs 8 after lock, so a loss after that, or under an offset
that changes during the run, would not show.
With 132 runs per gain pair, a failure rate of 1 % would still pass all of them about one time in four.
The study used the model alone, and nothing was simulated on the RTL.

The full results are in ``runs/loop_study.tsv``, one row per point with the FE_SHIFT, amplitude, ADC peak,
gains, offset, runs without loss, runs with the ID decoded, the epoch of loss of each run (0 for none), the worst
code error in chips from the third epoch on and the lowest and highest ``code_rate``.
Its first line names the command that wrote it.
