.. ============================================================================
.. README.rst  Rice statistics of profiles built by the host package
.. ============================================================================

==========================================
Host Package Profile Statistics Run
==========================================

1 Setup
=======

The host package built ``tests/cases/host_rician_k1.txt`` (K = 1 on every
path) and ``tests/cases/host_rician_k10.txt`` (K = 10 on every path), and the
model's coefficient engine ran each built profile through
``tests/host/profile_model.cpp``. The profile text is read as the
testbench reads it, and only the seed is replaced, by the profile's seed
plus 0 to 39. Each seed runs 131,072 updates (1.31 s). Every entry of a
tap, divided by the square root of the tap's power per pair P in the
description, enters one envelope histogram per tap, which is compared with
the Rice CDF of the description's K. The limits are those of the model's
own line-of-sight run (``runs/model_stats_los/``), kept unchanged. The
correlation matrices of both descriptions are not the identity, so each
entry is a sum of correlated diffuse gains plus its own LOS term, and the
tap powers, Dopplers (120 to 1,000 Hz), LOS Dopplers and phases differ from
tap to tap.

The run was made on commit ``fd634a4``, whose model has the line-of-sight
arithmetic of release 1.2, with

.. code-block:: text

   make host-stats HOST_STATS_THREADS=3

and took 99 s of wall time, ending with ``misses 0`` for both profiles.
A first run on commit ``e1db549``, with the model of release 1.1, gave the
same figures to within 3e-5 and no miss.
``stats_k1.txt`` and ``stats_k10.txt`` are the printouts, and
``envelope_k1.csv`` and ``envelope_k10.csv`` hold the envelope CDF against
Rice at every fourth bin, all written by the program.

2 Results
=========

The per-tap figures are listed below. The power error is
``|E|H|^2 / P - 1|``, and the limits are 0.010 for the KS distance and
0.01 for the power error.

=====  ========  ==========  ===========  ========  ==========  ===========
Tap    P, K 1    KS, K 1     Power, K 1   P, K 10   KS, K 10    Power, K 10
=====  ========  ==========  ===========  ========  ==========  ===========
0      0.004     0.00232     0.00084      0.0044    0.00207     0.00057
1      0.003     0.00165     0.00029      0.0033    0.00221     0.00021
2      0.0025    0.00220     0.00084      0.0022    0.00187     0.00006
3      0.002     0.00151     0.00132      0.0022    0.00229     0.00017
4      0.0015    0.00160     0.00055      0.0011    0.00179     0.00014
5      0.001     0.00190     0.00007      0.00055   0.00204     0.00020
=====  ========  ==========  ===========  ========  ==========  ===========

No coefficient clamped. The KS distances lie between 0.0015 and 0.0023.
The ideal 16-phasor sum with a fixed LOS phasor is 0.0027 from Rice at
K = 1 and 0.0024 at K = 10 (``runs/model_stats_los/``), so the distances
are of the size that the finite sum of sinusoids gives.

3 Check Seen Failing
====================

Before its real runs the target judges the K = 1 profile against the law
of K = 10 over 4 seeds of 16,384 updates. That run missed on all 12 checks,
with KS distances of 0.207 to 0.362 and power errors of 0.086 to 0.811
(``stats_k1_as_k10.txt``).

4 Not Checked
=============

The run checks the envelope and the power of each entry only. The LOS
line's frequency and phase, the diffuse autocorrelation and the achieved
correlation of the built profiles are not measured here, and the datapath
and the RTL are outside this run.
