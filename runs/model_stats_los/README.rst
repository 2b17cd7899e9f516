.. ============================================================================
.. README.rst  Rician fading statistics of the coefficient engine
.. ============================================================================

=====================================
Model Statistics Run, Line of Sight
=====================================

1 Setup
=======

The statistics program ``model/stats.cpp`` with ``--los`` drives the
bit-exact coefficient engine with a line-of-sight (LOS) term on every tap
but one, and compares the coefficients with the Rice distribution, the LOS
Doppler line, the Clarke model and the loaded correlation matrices. The
arithmetic is that of the functional specification, section 6.2. Every tap
has unit power per port pair and a diffuse Doppler of 1 kHz. The host rule
of the interface specification, section 5.2, sets
``a_l = round(2^16 / sqrt(K + 1))`` and L_l with
``|L| = sqrt(K / (K + 1))`` and the array phases of two half-wavelength
linear arrays. The taps are listed below.

===  ====  ========  =========  ======  =======  ==========  ==========
Tap  K     f_los     Phi_l      a_l     ``|L|``  AoA         AoD
===  ====  ========  =========  ======  =======  ==========  ==========
0    0     none      0          1.0000  0        15 deg      -40 deg
1    1     0 Hz      0          0.7071  0.7071   25 deg      -28 deg
2    10    0 Hz      0          0.3015  0.9535   35 deg      -16 deg
3    1     +500 Hz   21474836   0.7071  0.7071   45 deg      -4 deg
4    1     -500 Hz   -21474836  0.7071  0.7071   55 deg      8 deg
5    10    +1 kHz    42949673   0.3015  0.9535   65 deg      20 deg
===  ====  ========  =========  ======  =======  ==========  ==========

Two cases were run with 40 seeds each and 131,072 updates (1.31 s) per
seed. Case ``los`` has identity Rrx and Rtx, so the 16 entries of each tap
are independent Rician processes. Case ``los_corr`` loads the correlated
pair of the release 1.0 statistics run (exponential correlation,
rho_rx = 0.8 exp(j pi/4), rho_tx = 0.5 exp(-j pi/6)). The seed of case
``los`` and index s is 0x5000 + s, and of ``los_corr`` 0x6000 + s.

The diffuse part of each coefficient is taken as ``H - F`` at 2^-14, with
F = rnd(e_l L_l, 16) the LOS term that the engine adds before the rounding
of H.

The committed figures come from the model of release 1.2, which rounds
e_l L_l to 2^-16 before the rounding of H (functional specification,
section 6.2). The run was made on the working tree of commit ``f12d3b9``
with

.. code-block:: text

   fce_stats --los --tables rtl/tables --out build/stats_los --threads 1

and the output copied here. It took 1,019 s of wall time on one thread and
ends with ``misses 0``. Against release 1.1's run on 3 threads (490 s) the
figures of section 3.1 and 3.2 agree to the digits listed, and only the H
error of section 3.3 moves. ``stats.txt``
holds the full printout, ``envelope_tap*.csv`` the envelope CDF against
Rice and against the ideal sum, and ``autocorr_tap*.csv`` the diffuse
autocorrelation at every lag. All of them are written by the program.

2 Tolerances
============

The tolerances below were set in the program before the first full run and
have not been changed since. The figures shared with the Rayleigh run keep
that run's limits.

=================================================  =========  ==============================================
Figure                                             Limit      Reason
=================================================  =========  ==============================================
KS distance of the envelope CDF to Rice            0.010      a 16-phasor diffuse part is 0.0073 from
                                                              Rayleigh at K = 0, less at larger K
KS distance to the ideal 16-phasor sum plus LOS    0.004      implementation error and statistics only
abs(E abs(H)^2 - 1)                                0.01
abs(f_line - f_los)                                0.01 Hz    400 times the 23 uHz quantization of Phi
abs(line power over ``|L|^2`` - 1)                 0.02
rms line phase error against arg L + psi_l         0.05 rad   2.5 times the statistical 0.02 rad at K = 1
Mirror line at -f_los over ``|L|^2``               0.01       image of a wrong rotation sense
Largest abs(R(tau) - J0(2 pi f_d tau)), 3 periods  0.02       Rayleigh run's limit
Largest 16 x 16 covariance error, per tap          0.02       Rayleigh run's limit at 1 kHz
LOS phase accumulator against psi + s Phi          0 misses   the accumulator is exact
LOS phasor error per component                     1.1 LSB    functional specification, section 5.2
H error over its bound                             1          functional specification, section 6.3
=================================================  =========  ==============================================

The ideal reference is the Kluyver integral with a fixed phasor,
``F(r) = r x integral of J1(r x) J0(nu x) J0(a x / 4)^16 dx`` with
nu = ``|L|``, computed by the program. The line is measured by demodulating
each entry with ``exp(-j 2 pi s Phi / 2^32)``. Its power is the squared
magnitude of the mean over the run, its phase is compared with
arg L + 2 pi psi_l / 2^32, and its frequency offset comes from the phase
slope over 16 blocks of 8,192 updates.

3 Results
=========

3.1 Envelope and LOS line
-------------------------

The per-tap figures of case ``los`` are listed below.

======================================  ========  ========  ========  ========  ========  ========  ==========
Figure                                  Tap 0     Tap 1     Tap 2     Tap 3     Tap 4     Tap 5     Limit
======================================  ========  ========  ========  ========  ========  ========  ==========
KS distance to Rice                     0.00801   0.00277   0.00237   0.00292   0.00312   0.00293   0.010
KS distance to ideal sum plus LOS       0.00070   0.00025   0.00024   0.00033   0.00050   0.00063   0.004
Largest CDF standard error              3.1e-4    3.0e-4    3.1e-4    4.1e-4    4.0e-4    1.4e-3
abs(E abs(H)^2 - 1)                     0.00171   0.00029   0.00010   0.00054   0.00089   0.00053   0.01
Line frequency error (Hz)                         1.1e-4    1.9e-6    7.4e-5    1.6e-4    1.3e-4    0.01
Line power over ``|L|^2``                         0.9992    0.9999    1.0004    1.0005    1.0013    1 +- 0.02
rms line phase error (rad)                        0.0041    0.0031    0.0123    0.0131    0.0205    0.05
Largest line phase error (rad)                    0.049     0.063     0.243     0.166     0.086
Mirror line over ``|L|^2``                                            0.00013   0.00019   0.00081   0.01
Largest diffuse J0 error                0.0050    0.0140    0.0062    0.0121    0.0077    0.0077    0.02
======================================  ========  ========  ========  ========  ========  ========  ==========

Tap 0 is a Rayleigh tap, and its 0.0080 from Rice (here Rayleigh) is the
0.0073 of the 16-phasor sum plus statistics. Tap 5 has a larger CDF spread
between seeds, because its line at +1 kHz sits on the upper edge of the
diffuse spectrum, so part of the diffuse power is almost static against the
line and the envelope varies slowly. The largest J0 error, 0.0140 at
f_d tau = 2.21 on tap 1, is 2.6 standard errors (5.4e-3).

3.2 Spatial correlation
-----------------------

The diffuse part divided by a_l is compared entry by entry with the
Kronecker form of the loaded matrices, as in the Rayleigh run. The largest
errors of case ``los_corr`` are listed below.

======================================  ========  ========  ========  ========  ========  ========  =====
Figure                                  Tap 0     Tap 1     Tap 2     Tap 3     Tap 4     Tap 5     Limit
======================================  ========  ========  ========  ========  ========  ========  =====
Largest 16 x 16 covariance error        0.0108    0.0081    0.0094    0.0100    0.0125    0.0067    0.02
Its standard error                      3.9e-3    5.2e-3    4.7e-3    4.2e-3    4.1e-3    4.6e-3
======================================  ========  ========  ========  ========  ========  ========  =====

3.3 Arithmetic
--------------

In every update of both cases the six LOS phases equalled
psi_l + s Phi_l modulo 2^32 (0 mismatches over 131,072 updates x 80
seeds), so the phase has no drift. The largest phasor error was 1.01 LSB
against 1.1. In the first 4 seeds of each case, every 16th update, each
part of H was compared with ``4 a_l B + L exp(j 2 pi p_l / 2^32)``. The
bound is that of the functional specification, section 6.3, which the
rounding of e L to 2^-16 raised from ``0.5 + ...`` to ``0.625 + ...``. The
report lines of case ``los`` read

.. code-block:: text

   largest LOS phasor error (LSB of 2^-16)             1.01  limit       1.1      pass
   H against 4 a B + L exp(j 2 pi p / 2^32), 3145728 parts: largest error 0.864 LSB of 2^-14
   largest H error over its bound 0.625 + 1.1 (|Lr| + |Li|) / 2^18      0.9547  limit         1      pass

The largest error was 0.762 LSB (0.9695 of the bound 0.5 + ...) with
release 1.1's single rounding, and case ``los_corr`` moved from 0.770 to
0.872 LSB (0.9608 of the new bound).

No coefficient clamp occurred.

4 Checks Seen Failing
=====================

Each check was seen to fail on a bad model of release 1.1 (the runs were
not repeated for release 1.2). Five copies of the model, each
with one fault, and the correct model were run with 2 seeds and 8,192
updates (about 1 minute each). At that length the statistical figures of
the correct model already miss (24 misses, mostly the envelope, J0 and
covariance figures), so a check counts as caught when it misses on the bad
model where the correct one passed, or by more than three times the correct
model's figure. The faults and the checks that caught them are listed
below.

=========================  ======================================================  ======
Fault                      Checks caught, bad figure (correct model's figure)      Misses
=========================  ======================================================  ======
Sign of Phi dropped        tap 4 line frequency 0.475 Hz (0.034), line power       31
                           error 0.996 (0.015), rms phase 1.61 rad (0.05), mirror
                           0.987 (0.004), accumulator mismatches 16,384 (0)
LOS product added twice    Rice KS 0.49 to 0.97 (under 0.015), power 1.5 to 2.7,   40
                           J0 error 0.62 to 1.28 (under 0.043), covariance 1.2 to
                           11 (under 0.19), H error over bound 20,500 (0.94)
Phasor of the next tap     rms phase 1.6 to 2.7 rad, line power error 1.0, J0      39
used in H                  error 0.58 to 1.11, covariance 0.66 to 21, H error
                           over bound 40,900
Phasor read one table      phasor error 101 LSB (1.0), H error over bound 32       28
step late
psi from draw 1535 + l     not caught (see section 5)                              29
=========================  ======================================================  ======

5 Not Checked
=============

The program takes psi_l from the model's own ``los_phases``, so a model
that draws psi from the wrong index stays consistent with the program and
is not caught here (the fifth row above, whose extra misses are the
statistics of a different realization). The draw index is checked by the
model unit tests against an independent generator. Only one diffuse
Doppler (1 kHz), one correlated pair and one run length were used. The
line frequency is checked by demodulation at the programmed frequency, not
by a search of the spectrum, and the K = 0 tap has no line. The LOS
amplitude of every entry of a tap is equal, so unequal amplitudes across
pairs were not run, and no profile clamped. The datapath and the RTL are
outside this run.

The release 1.0 statistics run (``runs/model_stats/``) was repeated with
this model and program on 3 threads (2,060 s). Its printout and its four
tables are identical to the committed ones but for the thread count and the
wall time, as its cases have L = 0.
