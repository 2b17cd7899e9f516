.. ============================================================================
.. specification.rst  Functional and arithmetic specification
.. ============================================================================

===========================================
Wobbegong FCE Functional Specification
===========================================

1 Function
==========

The Wobbegong FCE is a four-input, four-output MIMO fading channel emulator
for the LFE5U-85F-8 in the CABGA756 package. It receives four complex baseband
streams over LVDS, applies a fading channel with six taps per port pair,
spatial correlation on both sides and additive noise, and sends four streams
out over LVDS. Output port j carries

.. code-block:: text

   y_j[n] = sat16( g_j * S_j[n] + s_j * w_j[n] )
   S_j[n] = sat18( sum over i = 0..3, l = 0..5 of h_jil[n] * x_i[n - d_jil] )

where i is the input port, l the tap, d_jil the tap delay in samples (0 to
2,048), h_jil the interpolated complex tap coefficient, g_j the output gain,
s_j the noise level and w_j a complex Gaussian sequence. For each tap the
4x4 coefficient matrix is

.. code-block:: text

   H_l = a_l * Rrx * G_l * Rtx  +  e_l * L_l        H_l[j][i] = h_jil at the update boundary
   e_l = exp( j 2 pi (psi_l + s * Phi_l) / 2^32 )

with G_l holding sixteen sum-of-sinusoids gains, a_l the tap amplitude and
Rrx, Rtx the receive-side and transmit-side correlation-matrix square roots
loaded by the host. The second term is the Rician line-of-sight component of
the tap. L_l is a complex 4x4 matrix loaded by the host, e_l rotates at the
tap's LOS Doppler frequency (increment Phi_l per update from a seeded phase
psi_l) and s counts updates from the start of the last restart or plain
switch. A profile with L_l = 0 is a Rayleigh profile. H_l is recomputed
every 10 us and linearly interpolated to the sample rate. The profile and its 64-bit seed fix every
coefficient and every noise value, so a profile replays bit for bit. The
bit-exact C++ model in ``model/`` follows every rounding given here, and the
RTL matches it.

2 Rates and Schedules
=====================

The rates below set every schedule in the design.

============================================  ============  ===============================
Quantity                                      Value         Derivation
============================================  ============  ===============================
Sample rate per port                          25 Msps       requirement
Datapath clock (dp)                           125 MHz       5 cycles per sample
Coefficient clock (coef)                      75 MHz        750 cycles per update
Link word clock (rx, tx)                      100 MHz       4 cycles per sample
Lane rate                                     400 Mb/s      16 bits x 25 Msps
Update rate                                   100 kHz       250 samples per update
Delay line depth                              2,048         81.92 us at 25 Msps
Profile switch lead P                         8 updates     section 13.2
Continuing switch lead P                      3 updates     section 13.2
============================================  ============  ===============================

The datapath counts samples n from its first reference-anchored tick after a
reset. Update boundary k is the tick of sample n = 250k, and update interval
k holds samples 250k to 250k + 249. Within an update, t = n - 250k.

3 Number Formats
================

All quantities are two's complement unless marked unsigned. A value of width
w and weight 2^-f represents the integer times 2^-f. The formats below are
used by the RTL and the model alike.

==================  =====  ========  ====================================  ==================
Quantity            Width  Weight    Range                                 Where
==================  =====  ========  ====================================  ==================
x (input I, Q)      16     2^-15     [-1, 1)                               link, delay line
h (coefficient)     17     2^-14     [-4, 4)                               interpolator, taps
G (Doppler gain)    18     2^-14     [-8, 8)                               Doppler engine
A, B (products)     18     2^-14     [-8, 8)                               correlation unit
Rrx, Rtx entries    18     2^-16     [-2, 2)                               profile
L_l entries         18     2^-16     [-2, 2)                               profile (LOS memory)
Phi_l (LOS)         27     2^-32     phase turns per update                profile
a_l (amplitude)     18 u   2^-16     [0, 4)                                profile
D_l (Doppler)       26 u   2^-32     phase turns per update                profile
phase p, Delta      32     2^-32     turns, modulo 1                       oscillators
z, r (rotations)    18     2^-16     [-2, 2)                               oscillators
e_l (LOS phasor)    18     2^-16     [-2, 2)                               coefficient unit
slope               21     2^-24     per sample                            coefficient set
interpolator v      29     2^-24                                           interpolator
tap sum S           18     2^-14     [-8, 8)                               adder tree
g_j (gain)          18     2^-14     [-8, 8)                               profile
s_j (noise level)   18 u   2^-16     [0, 4)                                profile
w (noise)           16     2^-12     [-6.34, 6.34]                         noise generator
y (output I, Q)     16     2^-15     [-1, 1)                               link
==================  =====  ========  ====================================  ==================

Two operators are used throughout. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s``
with an arithmetic shift, so it rounds half up. ``satw(x)`` clamps x to
[-2^(w-1), 2^(w-1) - 1]. Complex products are formed exactly,
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, and sums are exact until the
rounding that the text names. The order of exact additions is therefore free
to the implementation, and the three-multiplier form of section 9 gives the
same integers.

4 Seeded Generator
==================

Every random draw comes from the 64-bit xorshift generator with shifts 13, 7
and 17.

.. code-block:: text

   x ^= x << 13;  x ^= x >> 7;  x ^= x << 17;  return x   (64-bit, logical shifts)

A generator is seeded with a 64-bit value. A seed of zero is replaced by
``C0 = 0x9E3779B97F4A7C15``, because zero is a fixed point of the recursion.

The oscillator generator is seeded with the profile seed when a profile is
prepared (section 13) and draws one value per oscillator, for o = 0 to 1535
in order. The upper 32 bits of the draw are the oscillator's initial phase
phi_o and the lower 32 bits its angle offset theta_o. The oscillator index is
``o = 16 g + m`` for sinusoid m of gain g, and the gain index is
``g = 16 l + 4 r + t`` for tap l, receive row r and transmit column t of G_l.

The generator then draws six more values, 1536 + l for l = 0 to 5. The
upper 32 bits of draw 1536 + l are the LOS phase psi_l of tap l (section
6.2), and the lower 32 bits are unused. Because the LOS phases follow the
last oscillator draw, every oscillator keeps the draw that it had in
release 1.0, and no LOS phase reuses a draw of the diffuse part.

The noise generator of output j is seeded with ``seed XOR (C0 * (j + 1) mod
2^64)`` (zero again replaced by C0) at the start of a profile by a restart or
a plain switch and steps once per sample. A continuing switch does not reseed
it (section 13.6).

5 Sinusoid Oscillators
======================

5.1 Model
---------

Each gain is the sum of M = 16 complex sinusoids,

.. code-block:: text

   G_g(k) = (1/4) * sum over m = 0..15 of exp( j 2 pi (phi_o + k Delta_o) / 2^32 )
   alpha_o = (2^28 m + (theta_o >> 4)) mod 2^32             (turns x 2^32)
   Delta_o ~ D_l * cos(alpha_o)                             (section 5.3)

with o = 16 g + m. Each angle of arrival lies in its own sixteenth of the
circle at a random offset, and the 1/4 factor is 1/sqrt(M). One offset shared
by all sixteen sinusoids of a gain would place alpha_m+8 exactly opposite
alpha_m, so the sinusoids would pair up at +f and -f and every realization
would be an improper (non-circular) process with an rms pseudo-power of
1/sqrt(8). Independent offsets remove the pairing. D_l is the host's Doppler increment,
``round(f_d * 2^32 / 100 kHz)``, which is 42,949,673 at 1 kHz and fits 26
bits. The step index k counts updates from the profile start of the last
restart or plain switch, and a continuing switch does not reset it (section
13.6).

5.2 Cosine and sine of a phase
------------------------------

``cs(p)`` returns the pair (c, s), each 18 bits at 2^-16, for a 32-bit phase p.
A quarter-wave table and a first-order correction are used.

.. code-block:: text

   T[i]   = round(65536 * sin(2 pi i / 4096)),  i = 0..1024     (1,025 entries)
   i      = ((p + 2^19) mod 2^32) >> 20                         (nearest of 4,096 points)
   f      = p - (i << 20)  as signed 20-bit, in [-2^19, 2^19)
   q, k   = i >> 10, i mod 1024
   s0     = T[k], T[1024-k], -T[k], -T[1024-k]      for q = 0, 1, 2, 3
   c0     = T[1024-k], -T[k], -T[1024-k], T[k]      for q = 0, 1, 2, 3
   e      = rnd( (f >>> 2) * 51472, 16 )            angle offset, weight 2^-27 rad
   c      = c0 - rnd(e * s0, 27)
   s      = s0 + rnd(e * c0, 27)

``f >>> 2`` is an arithmetic shift. The residual angle is at most pi/4096 =
7.67e-4 rad, so the neglected second-order term is at most 2.9e-7 (0.02 of an
LSB). Table rounding, the quantized offset and the correction rounding add at
most 0.5, 0.01 and 0.5 LSB, so each component of cs(p) is within 1.1 LSB of
the exact value. The table is generated by ``tools/gen_tables.py`` into
``rtl/tables/sine_quarter.mem``, which the RTL and the model both read.

5.3 Preparation
---------------

Preparing a profile computes, for every oscillator o = 16 g + m (0 to 1535),

.. code-block:: text

   ca        = c of cs(alpha_o)
   Delta_o   = rnd( D_l * ca, 16 )            signed, |Delta| <= D_l + 1 < 2^26
   r_o       = cs(Delta_o mod 2^32)

and stores (Delta_o, r_o, phi_o) in the shadow parameter memory. D_l * ca is a
26 x 18-bit product, formed from two 18 x 18 multiplies.

5.4 Recursion and re-anchoring
------------------------------

Each oscillator keeps an exact phase accumulator p_o and a rotation state
z_o. At step 0 (the profile start) p_o = phi_o and z_o = cs(phi_o). At step
k >= 1, p_o = p_o + Delta_o modulo 2^32, and z_o is re-anchored or rotated:

.. code-block:: text

   if k mod K == m (the oscillator's index within its gain):  z = cs(p)
   else:  zr = sat18( rnd(zr * rr - zi * ri, 16) )
          zi = sat18( rnd(zr * ri + zi * rr, 16) )           (old zr, zi on the right)

with K = 16, so every update re-anchors 96 of the 1,536 oscillators and each
oscillator is re-anchored every 16 updates.

5.5 Error budget and the choice of M, K and widths
--------------------------------------------------

The recursion is a feedback loop, so its errors add up between anchors. One
rotation step adds at most the error of r (1.1 LSB per component from
section 5.2, at most 1.6 LSB in magnitude) plus the product rounding (0.5 LSB
per component, 0.71 in magnitude), or 2.3 LSB = 3.5e-5 in all. An anchor
starts from at most 1.6 LSB = 2.4e-5. The largest error of z, reached just
before the next anchor after 15 steps, is therefore

.. code-block:: text

   |z - exp(j 2 pi p / 2^32)| <= 2.4e-5 + 15 * 3.5e-5 = 5.5e-4

which bounds both the amplitude error and the phase error (5.5e-4 rad) of
every oscillator at every step of a run that never restarts, however many
continuing switches it passes (section 13.6). The bound does not grow with
the length of the run, because p is exact modulo 2^32 and the anchor every
16 steps sets z from p again, so no error outlives an anchor. The phase
accumulator quantizes the Doppler shift to 2^-32 of the update rate
(23 uHz). A gain sums 16 oscillators at 1/4, so its error is at
most 4 x 5.5e-4 = 2.2e-3 against an rms of 1, or -53 dB, plus 0.5 LSB of
G's rounding. With M = 16 the envelope, the Clarke autocorrelation and the
spatial correlation of the model's long runs stay within the tolerances of
the model statistics record, and 1,536 oscillators fill 384 of the 750
cycles. Smaller M was not run. K = 16 keeps the loop error below -50 dB
while the anchors cost three multiplies instead of four. An 18-bit z is the widest that an
18 x 18 multiplier takes directly.

6 Gains, Correlation Product and Line of Sight
==============================================

6.1 Diffuse part
----------------

The Doppler engines sum the oscillators of each gain, and the correlation
unit forms each tap's diffuse product, rounding at the points below only.

.. code-block:: text

   G_g  = rnd( sum over m of z_16g+m , 4 )                             weight 2^-14
   A    = Rrx * G_l :  A[r][t] = sat18( rnd( sum_k Rrx[r][k] G_l[k][t], 16 ) )
   B    = A * Rtx   :  B[r][t] = sat18( rnd( sum_k A[r][k] Rtx[k][t], 16 ) )

Every z component stays within 65,586, so G needs no clamp. B is combined
with the line-of-sight term of section 6.2 before the only rounding of H.
Each clamp of A, B or H that changes a real or an imaginary part counts once
in the coefficient saturation counter. H_l[j][i] is the coefficient from
input i to output j.

6.2 Line-of-sight term
----------------------

Each tap carries a line-of-sight (LOS) component with its own Doppler
rotation. The host loads the complex matrix L_l, which holds the LOS
amplitude and the array phase of every port pair, and the signed increment
``Phi_l = round(f_los * 2^32 / 100 kHz)``. The LOS Doppler frequency f_los
is limited to 1 kHz in magnitude, so ``|Phi_l| <= 42,949,673 < 2^26`` and
Phi_l is held in 27 bits. Row r of L_l is the receive port (output j) and
column t the transmit port (input i), as for H_l. The LOS term does not pass
through Rrx and Rtx, because L_l already holds the array response.

.. code-block:: text

   p_l(s)     = ( psi_l + s * Phi_l ) mod 2^32              Phi_l sign-extended, exact
   (ec, es)   = cs( p_l(s) )                                section 5.2, 18 bits at 2^-16
   E_l[r][t]  = (ec Lr - es Li) + j (ec Li + es Lr)         exact, weight 2^-32
   F_l[r][t]  = rnd( E_l[r][t], 16 )                        weight 2^-16, each part
   H_l[r][t]  = sat17( rnd( 4 a_l B[r][t] + 2^16 F_l[r][t], 18 ) )   each part

Here Lr and Li are the parts of L_l[r][t], psi_l is the LOS phase of section
4 and s is the step index of section 5.1 (s = k - S for update boundary k
and the profile start S of the last restart or plain switch). a_l B has
weight 2^-30, so ``4 a_l B`` and ``2^16 F`` share the weight 2^-32. The
LOS term is rounded once to 2^-16, and the sum is rounded once to 2^-14 and
clamped once. A clamp counts once per part as in section 6.1. F is never clamped, because every part lies within 185,370
for any phasor of section 5.2 and any L.

With L_l = 0, F is 0 and the sum is ``4 a_l B``, and ``rnd(4 a_l B, 18)``
equals ``rnd(a_l B, 16)``, the coefficient of release 1.0. A Rayleigh
profile therefore gives the coefficients and outputs of release 1.0 bit for
bit.
Every restart and plain switch sets p_l to psi_l, so it begins the LOS phase
afresh and a seed and profile replay the same channel. A continuing switch
leaves p_l running (section 13.6). Section 12.4 gives the order in which
the coefficient domain forms the phasors and the products.

The widths that the sum needs are given below.

==================  ================  =========================================
Quantity            Largest value     Width
==================  ================  =========================================
ec, es              65,536            18 bits signed
one product ec Lr   2^33              36 bits signed, one MULT18X18D
E part              2^34              35 bits signed
F part              185,370           19 bits signed
4 a_l B             2^37              38 bits signed (a_l 18 bits unsigned)
sum before rnd      2^37 + 2^34       39 bits signed
==================  ================  =========================================

6.3 LOS error budget
--------------------

The LOS phase accumulator is exact, and e_l is read from the table at every
step, not rotated recursively, so the LOS term has no feedback error and
no drift over any run length. The line's frequency is quantized to 2^-32
of the update rate (23 uHz). Each component of e_l is within 1.1 LSB of
2^-16 of ``exp(j 2 pi p_l / 2^32)`` (section 5.2), and E is exact, so each
part of E is within ``1.1 (|Lr| + |Li|)`` at 2^-32 of its exact value. F adds
at most 0.5 LSB of 2^-16, which is 0.125 LSB of 2^-14, and the rounding of
the sum 0.5 LSB, so each part of H_l[r][t] is within

.. code-block:: text

   0.625 + 1.1 (|Lr| + |Li|) / 2^18    LSB of 2^-14

of ``4 a_l B + L exp(j 2 pi p_l / 2^32)``. For ``|L|`` up to 1 this is at most
1.02 LSB (6.2e-5), and for the largest L (each part at full scale) at most
1.73 LSB. This is small against the error of the diffuse gains (section
5.5). Release 1.1 rounded E and ``4 a_l B`` together, with bounds of 0.89
and 1.6 LSB, and the earlier rounding of E adds 0.125 LSB to both.

7 Coefficient Sets and Interpolation
====================================

Coefficient set k, used in update interval k, holds for every coefficient
H[k] and a slope toward H[k+1].

.. code-block:: text

   slope = rnd( (H[k+1] - H[k]) * 67109, 14 )          21 bits, weight 2^-24
   h[n]  = sat17( rnd( (H[k] << 10) + t * slope, 10 ) )   t = n - 250k

67,109 is 2^24 / 250 rounded. Extended to t = 250, the line misses H[k+1] by
at most 0.4 LSB (0.2 LSB while the step stays within 2^15), and the next
boundary reloads H[k+1] exactly, so no error carries across updates. The interpolator keeps ``v = (H[k] << 10) + 512`` and adds the
slope every sample, so the coefficient is ``sat17(v >> 10)``.

8 Delay Lines
=============

Each input keeps four copies of its last 2,048 samples, one per output, each
in four 2048 x 9 DP16KD blocks. A copy is written once and read six times per
sample, in 7 of its 10 port-cycles. Delay 0 and delay 2,048 address the same
word, so the write is scheduled in the last cycle of the sample, every memory
read serves delays 1 to 2,048 and happens before that write, and a tap with
delay 0 takes the incoming sample from the write-data register. No read on
the other port addresses the word being written in the write cycle.

The sample written for input i at sample n is x_i[n] while the input is
enabled and zero while it is muted. Each input keeps a count of samples since
it was last enabled, ``count_i[n] = 0`` when muted and
``min(count_i[n-1] + 1, 2049)`` otherwise. Tap (j, i, l) contributes to sample
n only if ``count_i[n] > d_jil``, so no sample written before a relock ever
reaches an output, and a delay field above 2,048 disables its tap.

9 Tap Multiply and Adder Tree
=============================

Each output sums 24 complex products per sample. The four-multiplier complex
product would need 96 multiplier slots against the 80 that 16 multipliers
give in 5 cycles, so the three-multiplier form is used.

.. code-block:: text

   k1 = c (a + b),   k2 = a (d - c),   k3 = b (c + d)
   re = k1 - k3,     im = k1 + k2          for x = a + jb, h = c + jd

x is 16 bits and h 17 bits, so a + b has 17 bits, d - c and c + d have 18
bits, and every multiply fits one MULT18X18D. 24 products take 72 of the 80
slots. Five complex multipliers (15 MULT18X18D per output) each take at most
five products per sample, and a five-input sum closes the sample. The
accumulation is exact (38 bits), and

.. code-block:: text

   S_j[n] = sat18( rnd( sum of gated products, 15 ) )      weight 2^-14

10 Noise Generator
==================

Each output draws two Gaussian values per sample from one step of its noise
generator, u_I from bits 63:32 and u_Q from bits 31:0. A uniform u maps to a
Gaussian value through an inverse-CDF table with logarithmic segments.

.. code-block:: text

   sign = u[31],  q = u[30:0]
   e    = leading zeros of q in 31 bits, limited to 25
   m    = (q >> (24 - e)) mod 64   if e <= 24,   q mod 64   if e = 25
   W[64 e + m] = round( 4096 * PhiInv(1 - pmid) ),  pmid = (qlo + qhi) / 2^33
   w    = sign ? -W : W

where [qlo, qhi) is the range of q that selects the entry. The table has
1,664 entries of 16 bits, generated by ``tools/gen_tables.py`` into
``rtl/tables/gauss_icdf.mem``. Each segment covers one octave of tail
probability in 64 cells. The largest value is 6.34 (25,960 at 2^-12), drawn
with probability 2^-32 per value, so the tail reaches 6.34 sigma. The
distribution's variance and its largest CDF error against the normal
distribution are computed by the generator and recorded in ``runs/``.

11 Output Gain and Saturation
=============================

The output combines the tap sum and the noise at 2^-28 and rounds once.

.. code-block:: text

   y = sat16( rnd( g_j * S_j[n] + s_j * w, 13 ) )       for I and for Q

A sample in which the clamp of I or of Q acts counts once in the output's
saturation counter. The tap-sum clamp of section 9 is not counted, and
nothing is counted while a restart holds the output at zero.

12 Coefficient Pipeline
=======================

12.1 Normal updates
-------------------

At boundary k the datapath asks the coefficient domain for update k. The
request carries k, a command and a bank. For a normal update the coefficient
domain steps every oscillator to step k + 2 - S (S being the profile start
of the last restart or plain switch), computes H[k+2], forms set k+1 from
the H[k+1] it kept from the previous update and the new H[k+2], writes set
k+1 into half (k+1) mod 2 of the dual-clock coefficient memory, keeps H[k+2]
and returns k as its completion.
At boundary k+1 the datapath reads half (k+1) mod 2, so two halves suffice
and the set goes live exactly at its own boundary.

12.2 Overrun
------------

The datapath decides at sample 250k - 21 whether set k is complete, so the
completion for update k-1 must arrive before that sample, 9.16 us after the
request and well after the 8 us (600 cycles) that the coefficient domain may
use. If it has not arrived, set k is missing. The
datapath then counts an overrun, sets the sticky overrun bit and starts a
restart of the active profile at boundary k (section 13.3), which holds every
output at zero from sample 250k, so the coefficients of interval k never
reach an output. The replay guarantee holds again from the restart's profile
start, and is lost between the overrun and that point.

12.3 Cycle budget
-----------------

The coefficient domain has 750 cycles per update. Its schedule is below.

=====================================  ===========  ================================
Step                                   Cycles       Derivation
=====================================  ===========  ================================
Request crossing (dp to coef)          4            toggle, 2-flop synchronizer
Oscillator steps and gain sums         390          (1,536 + 4 x 6) / 4, four lanes
Correlation product, amplitude         384 + 24     768 x 4 / 8, plus 192 / 8
LOS products e L                       48           96 x 4 / 8, on the same multipliers
Slopes and set write                   24           192 multiplies / 8, overlapped
Pipeline fill and drain                about 40
Completion crossing (coef to dp)       4
Total, correlation one tap behind      580          limit 600 of 750
=====================================  ===========  ================================

The correlation product runs one tap behind the Doppler engines. Each tap
takes its A segment (32 cycles), the LOS, H and S rows of the previous tap
(17 cycles, section 12.4) and its B segment (32 cycles). Tap 0 has no
previous tap and waits eight cycles between A and B for the last rows of A,
and the last tap's rows follow its B. The engines finish a tap in 64
cycles, so after tap 0 the correlation product never waits for gains, and
the six LOS oscillators, issued between taps 1 and 2, add no cycle. The
limit of 600 leaves 150 cycles for the crossings and for skew between the
domains. The coefficient domain keeps the largest count of any update in
COEF_MAX_CYCLES, which the top-level testbench reads at the end of every
case and fails above 600, and the coefficient unit bench checks every
update.

12.4 Line-of-sight schedule
---------------------------

The phasors are formed by engine 0, lane 0 as six more oscillators, 504 + l
for tap l, issued after the oscillators of tap 1 in every update. Each
always re-anchors, so its step is ``p_l = p_l + Phi_l`` and ``e_l =
cs(p_l)``, and in the step-zero update ``p_l = psi_l``, exactly as for a
diffuse oscillator. The state block of the lane holds p_l and e_l at word
504 + l. The parameter block holds Phi_l of each half in pair word 192 +
8 half + l and the phases psi_l in pair words 252 to 254, which no diffuse
oscillator uses. The other three lanes step the same six slots on words
that no gain reads. Each phasor, as it leaves the table path, is written
into word 128 + l of the gain memory, ahead of any gain waiting for the
write port.

The products e L run on the correlation product's eight multipliers in the
complex-product pattern of B. An LOS operation (r, c) forms entries (r, 2c)
and (r, 2c + 1) of a tap, with L on lane x and the phasor, read from the
gain memory as A reads a gain, on lane y. Each entry closes in one
accumulator, and the A and B rounding stage holds ``F + 2`` for both
entries (the constant of that stage becomes 2^15 + 2^17). H of row r then
takes ``(a B + 2^14 (F + 2)) >> 16`` for its four entries, which is
``rnd(4 a B + 2^16 F, 18)``, with the held values in place of release 1.0's
rounding constant. Two held operations (2 x 2 entries of 2 x 19 bits) are
enough because the rows of a tap are interleaved as below, so that an H row
reads both of its operations at stage 6 before the next row's operations
reach stage 7.

====  ==============  ====  ==============  ====  ==============
Step  Operation       Step  Operation       Step  Operation
====  ==============  ====  ==============  ====  ==============
0     LOS (0, 0)      6     H row 1         12    H row 3
1     LOS (0, 1)      7     LOS (2, 1)      13    S row 1
2     LOS (1, 0)      8     LOS (3, 0)      14    S row 2
3     H row 0         9     H row 2         15    none
4     LOS (1, 1)      10    LOS (3, 1)      16    S row 3
5     LOS (2, 0)      11    S row 0
====  ==============  ====  ==============  ====  ==============

Every S row follows its H row by four cycles, as the slope reads the new
coefficient. The L words of a tap are read from the LOS memory during the
tap's A segment, 18 bits a cycle, and written into two distributed RAMs by
column parity, two taps deep, from which an LOS operation reads both of its
entries.

The preparation of section 5.3 draws psi_l on the even cycles 0 to 10 of
its drain after the last oscillator, writes them in pairs on cycles 2, 6
and 10, and reads Phi_l from the profile and writes it to the shadow half
on cycles 0, 4, 8, 12, 14 and 16, all into the parameter block of lane 0.
These are cycles that the {Delta, r} words of the last oscillators leave
free. The preparation takes 3,095 cycles.

The LOS storage of the coefficient domain is listed below.

=================  ==========  ===========  =====================================
Memory             Words       Width        Where
=================  ==========  ===========  =====================================
Phi_l              2 x 6       32           parameter block of engine 0, lane 0
psi_l              6           32           same, in pairs
p_l(s), e_l(s)     6           32 + 2 x 18  state block of engine 0, lane 0
e_l(s)             6           2 x 18       gain memory of the correlation unit
L_l words          2 x 2 x 8   2 x 18       two distributed RAMs
F + 2              2 x 2       2 x 19       flip-flops
=================  ==========  ===========  =====================================

L_l of both banks is held in one DP16KD, written and read back by the host
in its own domain and read by the coefficient domain on the other port.

13 Profiles and Switching
=========================

13.1 Double buffering
---------------------

The profile memory holds two banks. The datapath owns the active-bank bit.
The host writes only the other bank (the shadow bank), and only while no
switch is outstanding. Delays, coefficients, gains, noise levels and noise
seeds come from the active bank and change together on one sample for every
port. A continuing switch moves the coefficients over the update interval
before its start and keeps the noise sequence (section 13.6).

13.2 Switch schedule
--------------------

A switch is requested by the host and accepted by the datapath at the first
boundary k after the request arrives. The datapath then sends PREPARE with
the new bank in request k, sends SWITCH in request S - 2 and makes the new
bank active at boundary S = k + P. The coefficient domain prepares the new
profile's 1,536 oscillator parameters (section 5.3) into its shadow parameter
memory in the background. On SWITCH (update S-2) it changes the engines over,
sets every oscillator to step 0 and computes H_new[S], and writes set S-1 as
H_old[S-1] with the slope of set S-2. Set S is then formed normally from
H_new[S] and H_new[S+1] in update S-1. At boundary S the noise generators are
reseeded from the new seed and the first noise value is drawn for sample
250 S.

P follows from the preparation time. One preparation pipeline completes an
oscillator, with its one generator draw, every two coefficient cycles, so
1,536 oscillators take at most 3,100 cycles. Between the PREPARE request at
boundary k and the SWITCH request at boundary S-2 there are P-2 updates of
750 cycles less two crossings, so P-2 >= 5 and P = 7 would suffice. P = 8
leaves 1,200 cycles of margin.

A continuing switch (CONTROL.KEEP) prepares nothing and lands at S = k + 3.
Request k carries LOAD with the new bank. It runs as a normal update, and
the coefficient domain also reads profile words 0x00 to 0x57 of the new
bank on the idle preparation port, keeping a_l, Rrx and Rtx in the shadow
matrices and discarding the Doppler words among them. Request S - 2 carries
KEEP, a normal update that first takes the shadow matrices and moves the
LOS memory to the new bank, so H[S] is formed from the new a_l, Rrx, Rtx and
L with the oscillators and LOS phasors stepping on. Set S - 1 is then formed
from H[S-1] and H[S] as usual (section 13.6). At boundary S the datapath
takes the new bank's delays, gains and noise levels and does not reseed the
noise generators. The new bank's D_l, Phi_l, psi_l and seed are never read.
The 88 reads end within 100 coefficient cycles of request k and must
precede the start of update S - 2, so P = 3 is the least lead. They run on
their own port beside update k, so the busy cycles of section 12.3 do not
grow.

13.3 Restart
------------

A restart runs the same schedule with the active bank as the new bank: the
datapath sends PREPARE (active bank) at boundary b and SWITCH at b + P - 2,
and the profile starts at S = b + P. Every output is exactly zero for the
samples of updates b to S - 1. A restart follows every datapath reset (with
b = 0) and every overrun. A switch request that arrives during a restart, or
whose accepted switch an overrun interrupts, stays pending and is accepted at
the first boundary at or after the restart's profile start. A datapath reset
cancels a pending switch instead (section 13.4). Section 13.5 gives the
rules of a timed switch.

13.4 Irrevocable switch and resets
----------------------------------

A host reset never cancels a switch that has been requested, because the
request toggle and the datapath's acknowledge survive it. A datapath reset
cancels an outstanding switch, leaves the active-bank bit unchanged and
restarts the active profile, so all outputs follow one profile. A
coefficient-domain reset loses the oscillator state. Until it receives a
PREPARE the coefficient domain answers no request, so the datapath sees an
overrun at the first boundary whose set is missing (the next boundary, or the
one after it when the reset falls between a completion and the next request)
and answers with a restart.

A datapath reset restarts the update grid at its release, so the restart's
first request can reach the coefficient domain while the last update from
before the reset is still running. That update is dropped without a
completion, and the coefficient domain then waits for the PREPARE as after
its own reset, so the request is never held behind it and the 600-cycle
limit holds for every update.

13.5 Timed switch
-----------------

A timed switch lands at the boundary S written to SWITCH_AT. The datapath
forms k = S - P, with P = 8 for a plain and P = 3 for a continuing switch,
and judges an outstanding timed request at every boundary decision, not on
its arrival. The decision of boundary b is registered two datapath edges
before the edge at which UPDATE_COUNT changes from b to b + 1, and is
applied at that change. It compares the two boundaries over half the range
through d = (k - b) mod 2^32, as the interface specification (section 6)
defines, and its outcome is given in the table below. A restart runs from the boundary of its
PREPARE up to the one before its profile start, and an overrun found at a
decision starts a restart there. The rows below are taken in order.

===========================================  =========================================
Decision of boundary b                       Outcome
===========================================  =========================================
CANCEL outstanding, d from 0 to 2^31 - 1     cancelled
d from 1 to 2^31 - 1                         the request waits
d = 0, no overrun and no restart running     accepted, the schedule of section 13.2
                                             starts at b and the bank goes live at S
d = 0, an overrun or a restart running       refused
d from 2^31 to 2^32 - 1                      refused
===========================================  =========================================

A refused switch is acknowledged at the change with the active bank
unchanged and sets STICKY.SWITCH_LATE. A cancelled one is acknowledged the
same way and sets STICKY.SWITCH_CANCELLED. Neither sends a coefficient
request of its own, so PROFILE_START is not touched.

An overrun found at any decision after the acceptance of a timed switch, up
to and including the decision of S, restarts the active profile at that
boundary (section 13.3) and refuses the timed switch in the same decision.
A coefficient reset reaches the datapath as such an overrun. A plain switch
in the same place stays pending and is accepted again at the restart's
profile start. An overrun before k leaves a timed request waiting, and it is
judged at k as usual. A datapath reset cancels a timed request, accepted or
not, as it cancels a plain one.

The decision reads a timed request two registers later than a plain one, so
that the boundary offset has settled after SWITCH_AT, TIMED and KEEP arrive.
The deadlines below count datapath edges back from the edge at which
UPDATE_COUNT changes to the edge at which the first flop of the request's
synchronizer takes its toggle. The host columns count from the host edge
that takes the CONTROL write and add the 8 ns bound on the crossing's
routed delay (Wobbegong FCE Clock and Reset Plan, section 6).

=============  ==================  ===================  ====================
Request        First flop, at      Host write, in time  Host write, too late
               least               at least             under
=============  ==================  ===================  ====================
timed SWITCH   7 edges (56 ns)     64 ns                56 ns
CANCEL         5 edges (40 ns)     48 ns                40 ns
plain SWITCH   5 edges (40 ns)     48 ns                40 ns
=============  ==================  ===================  ====================

Between the two host figures the outcome depends on the routed delay and on
how the first flop resolves. A timed request that misses its deadline is
judged at the next decision, after k, and refused. A cancel that misses it
finds the switch accepted and has no effect, and at a decision after k a
late request is refused with SWITCH_LATE even when a cancel is outstanding.
A cancel counts only while a timed request waits and is forgotten at the
acknowledge, so it never reaches a later request. In simulation the
decision cycle is the one in which ``boundary_early`` of ``switch_ctrl`` is
high, and UPDATE_COUNT changes at the second edge after the edge that ends
it.

13.6 Continuing switch
----------------------

A continuing switch changes the fields of the channel while the fading
process runs on. It needs no preparation, so the datapath makes the new bank
active at S = k + 3 for the accepting boundary k. A plain continuing switch
is accepted at the first boundary after its request arrives with no restart
or switch running, and a timed one at k = S - 3 (section 13.5). The new
bank's fields are taken as listed below.

===========================  ==========================================  ==============================
Field                        Taken                                       Used from
===========================  ==========================================  ==============================
a_l, Rrx, Rtx                read in update S - 3                        H[S], computed in update S - 2
L_l                          read in update S - 2, as in every update    H[S]
g_j, s_j, d_jil              at boundary S                               sample 250 S
D_l, Phi_l, psi_l, seed      never read
===========================  ==========================================  ==============================

The oscillators and the LOS phasors step on from the active profile's
parameters in every update, exactly as in a run without the switch, and the
noise generators are not reseeded at S. Request k carries a load of the new
bank's a_l, Rrx and Rtx, and update k runs normally on the engines. Request
S - 2 is a normal update that takes the loaded matrices and reads L from
the new bank, so H[S] is formed from the running oscillators and phasors and
the new fields. Set S - 1 is then formed normally from the kept H[S - 1],
which has the old fields, and this H[S], so the coefficients move from the
old fields to the new along the slope of interval S - 1 and reach H[S] at
its boundary without a step. At boundary S the gains, noise levels and
delays change together on one sample for every port, ACTIVE_BANK changes
and PROFILE_START reads S. A continuation profile equal to the active one
therefore gives every output sample of the run without the switch.

The lead follows from the load. The coefficient domain reads profile words
0x00 to 0x57 of the new bank on the profile read port of its preparation
unit, one a cycle, and keeps the 70 words of a_l (6), Rrx (32) and Rtx (32)
among them. The port is idle, because a preparation runs only in a restart
or a plain switch and neither is outstanding when a continuing switch is
accepted. The 88 reads run beside the engines in update S - 3 and end within
100 coefficient cycles of its request, long before update S - 2 starts. L
needs no load, because the L words of a tap are read from the LOS memory
in the tap's A segment of every update (section 12.4). H[S] is computed in
update S - 2 (section 12.1), and the load must end before that update
starts, so update S - 3 is the last that can hold it and P = 3. The load
adds no cycle to an update, and the schedule of section 12.3 is unchanged.
The busiest update of release 1.2 took 582 of the 600 cycles
(``make top-rates-switch`` at 3c9e7e4).

13.7 Restart after a continuing switch
--------------------------------------

A restart after a continuing switch prepares the active bank as any restart
does (section 13.3). Its oscillators start at step 0 from its own D_l and
seed, its LOS phasors start at its own psi_l and step by its own Phi_l, and
the noise generators are reseeded from its seed. From the restart's profile
start the channel is therefore that of the active bank from step 0, and not
a continuation of the run before the restart. A host that copies D_l, Phi_l
and the seed of the running profile into every continuation profile gets the
same fading process back with the fields of the last continuation.

An overrun, a coefficient reset or a datapath reset between the acceptance
and S cancels a continuing switch, and the active bank stays. After an
overrun or a coefficient reset a plain continuing switch is accepted again
at the restart's profile start and a timed one is refused, and a datapath
reset cancels either (Wobbegong FCE Interface Specification, sections 6.1
and 7). An overrun at boundary S - 1 falls after update S - 2 has taken the new
a_l, Rrx, Rtx and L. The updates of the restart up to its SWITCH go on with
them, every output of those updates is zero, and their clamps count in
COEF_SATURATIONS as in any update.

14 Latency and Receive Release
==============================

14.1 Release point
------------------

Each receive port writes complete samples into a 16-entry dual-clock ring in
its own 100 MHz domain and advances a Gray-coded write pointer. The datapath
synchronizes the pointer with two flops and notes the dp cycle within the
sample (0 to 4, counted from the tick) at which it advances. This arrival
cycle a is fixed by the board, because every clock derives from the 25 MHz
reference and each divider phase is aligned (clock and reset plan, section
4).

Each port has a release cycle R (0 to 4) and a sample age d (0 or 1). In
cycle R of every sample the datapath takes the entry d samples older than
the newest complete entry of the ring, and at the next tick that sample is
written into the delay lines as x_i[n]. A port with d = 1 therefore delivers
each sample one tick later than with d = 0. R and d default to board
constants that are in force from power-up, and the host may overwrite them.
The measured a is reported, and a margin fault is flagged unless
``(R - a) mod 5`` is 2 or 3, because then a synchronizer that resolves one
cycle early or late cannot move the sample to another tick. The release
never depends on when a port first locked, so the latency is identical after
every reset and every power-up.

The datapath writes y[n] for all four outputs into one 128-bit dual-clock
ring at a fixed pipeline depth after tick n. The transmit domain, whose frame
counter is anchored to the reference, takes the newest complete entry at a
fixed cycle of its frame, with the same two-cycle margin rule, so the outputs
are sample-aligned by construction and their latency does not depend on
either side's reset history.

The latency runs from the first bit of a sample at an input's pins to the
first bit of its frame at the output pins. For a delay-0 tap with d = 0,
after the calibration of the interface specification, section 8.2, it is

.. code-block:: text

   L = 40 ns x M + phi_O - phi_I

phi_I is the time of the input's first bit after a rising reference edge at
the pins, and phi_O = r_A + t_A + 32.5 ns + t_CO (modulo 40 ns, within
0.42 ns) that of the output frame's first bit, with r_A the reference route
to core PLL A, t_A the transmit anchor's route and t_CO the output delay of
the transmit pins. The calibration removes both clock insertion delays. The
whole number M follows from the board's receive delay rho of the latest
port (first bit at the pins to the change of the ring's write pointer) and
the transmit delay T_O (tick to the first bit of its frame), because the
release settings of the interface specification, section 8.3, place L above
rho + T_O + 48 ns and at most rho + T_O + 88 ns. On the top-level
testbench's models (rho 90.0 to 102.4 ns by port, T_O 390.8 ns, t_CO 0.3 ns
and the routes of run 4) L is 573.0 ns at phi_I = 23 ns and lies between
541.2 and 581.2 ns. A sample age of d = 1 and each sample of tap delay add
40 ns. The inter-port skew is measured by the top-level testbench.

14.2 Equal latency and inter-port skew
--------------------------------------

Samples that reach the four input pins together must enter the delay lines
at the same tick. Ports 2 and 3 reach the datapath one or two cycles after
ports 0 and 1 for such samples, because their X1 gearing and gearbox (clock
and reset plan, section 3.2) add between 8 and 16 ns. Each port's arrival is
therefore referred back to the pins by a whole-cycle offset q of 0, 0, 1 and
1 cycles for ports 0 to 3, and what remains of the ports' internal offsets
spreads over less than one cycle. A single R per port then cannot serve
every arrival phase. With arrivals 1, 1, 3 and 3, for one, ports 0 and 1 must
release in cycle 3 or 4 and ports 2 and 3 in cycle 0 or 1 of the following
sample. The sample age lets ports 0 and 1 hold their sample for one more
tick, so that all four share the later one.

The host sees each arrival modulo 5. It places the pin-referred readings
``(a - q) mod 5`` on the circle of five cycles and counts from the reading
that follows the widest gap. This identifies the readings of one pin sample
when they span at most three adjacent cycles, because the gap outside them is
then at least three cycles and every gap between them at most two. Readings
taken within an interval shorter than 16 ns span at most three adjacent
cycles, so the pin skew that the design accepts follows from the figures
below.

==============================================  ==============  =========================================
Quantity                                        Value           Source
==============================================  ==============  =========================================
Interval that spans three adjacent cycles       below 16.0 ns   two datapath cycles
Internal offsets beyond q, spread over ports    below 8.0 ns    ports 2 and 3 one or two cycles later
Synchronizer band, each side                    0.5 ns          assumed
Accepted pin skew                               7.0 ns          16.0 - 8.0 - 2 x 0.5
==============================================  ==============  =========================================

The accepted pin skew is the largest difference between the times at which
the four ports' pins present one sample, in either order. On the testbench's
models the internal offsets beyond q spread over 3.5 to 5.0 ns (clock and
reset plan, section 4.4), so that design has 3 ns or more in hand. A port
whose pointer change falls within the synchronizer band of a datapath clock
edge reads two adjacent arrival cycles across relocks, and it sits on a cycle
border.

Once the readings are ordered, the sample age is not the limit. With R two
or three cycles after the arrival and d of 0 or 1, every arrival spread up
to six cycles has a common tick at every phase, while the arrivals of one
sample within the accepted skew spread over three cycles at most (two across
the pin-referred readings and one for q). The calibration rule that picks R
and d for each port from the readings, border ports included, is the host
procedure of the Wobbegong FCE Interface Specification, section 8.3.
``tools/release_rule.py`` implements it, and ``make check-tools`` runs it
over every pin-referred combination within three adjacent cycles, every
border port and every phase, 3,125 in all. Each must keep the margin rule
for every reading and put all four ports into the earliest tick that they
can share. Without the sample age, 784 of them fail.

15 Receive Training and Link Monitor
====================================

15.1 Training
-------------

A receive port trains from one transition of its frame lane, because the
128-step input delay (about 25 ps a step, 3.2 ns in all) spans only 1.3 bit
times and cannot be relied on to hold both edges of one eye. The sampling
point is placed half a bit from the middle of the uncertain region around
that transition, so the width of the region, which grows with jitter and
with the capture window, does not move it. A step is clean when all eight
16-bit blocks of its capture are the same rotation of the frame pattern
(eight ones, eight zeros). The steps are:

1. All three lane delays are loaded to step 0 and the bit slip is cleared.
2. The frame lane's delay is stepped from 0 upward. At each step the port
   waits 15 word cycles and captures 32 words, and the registered pattern
   match takes one cycle more, so that a step with its four-cycle delay
   move is 52 word cycles (13 samples) and every scan's 16-bit blocks keep
   one alignment to the frame. The rotation of the first
   clean step (step 0 when it is clean) is the reference.
3. The region starts at the first later step t_s that is not clean or whose
   rotation differs from the reference, and ends at the first step t_c from
   t_s on that is clean with the rotation one bit on from the reference.
   When the rotation moves by one bit with no unclean step, t_c equals t_s.
   A clean step with the reference rotation after t_s ends a false region,
   and one with any other rotation shows that the frame itself has moved,
   because one step moves the capture by one bit at most. Either step
   becomes the reference, and the search for t_s resumes. When the region
   still runs at step 127, t_c is taken as 128, so the middle of the part
   seen is used.
4. The transition is at e = (t_s + t_c - 1) / 2, the middle of the unclean
   steps, held in half steps. The sampling point is floor(e - 50) if e >= 64,
   else floor(e + 50), which is half a bit (50 steps) from the transition
   and 14 to 113. The frame lane is set to this point and each data lane to
   the point less 14 steps (350 ps, the middle of the untrimmed skew range
   of section 15.4), each plus its signed trim register, clamped to 0..127.
   When RX_SKEW of the port is valid, the data lanes are placed from their
   stored skews instead (section 15.7).
5. The bit slip b (0 to 3) that makes every frame word 1111 or 0000 is found.
   If b is 2 or 3, the word clock is moved by one edge-clock period (CLKDIVF
   ALIGNWD on ports 0 and 1, a PLL phase shift of 5 ns on ports 2 and 3) and
   b is measured again, so the final slip is 0 or 1 and the sample boundary
   always meets the same word-clock edge.
6. A sample starts at the first 1111 frame word after a 0000 word. The port
   declares lock after 64 consecutive samples with the frame pattern
   1111 1111 0000 0000, and from then writes every sample with a frame-good
   flag into its ring.

A sample with a wrong frame pattern counts in RX_FRAME_ERRORS and is written
with the flag clear. Four such samples within any 256 drop lock and restart
training at step 1. If no clean step or no region start is found by step
127, training restarts.

A scan step takes 52 word cycles (0.52 us), so the longest scan, 128 steps,
takes 66.6 us. Setting the lanes takes at most 508 word cycles, and the bit
slip with a word-clock move, the sample boundary and the 64 lock samples
take under 7 us more, so a port whose frame lane meets section 15.4 locks
within 79 us of the end of its reset. It is enabled within 20 samples
(0.8 us) of the lock: 16 good entries, and the ring, release and gearing
delays of up to 4 samples before the first of them is checked. A port that loses its clock also waits for the clock monitor's 256
checks (8.2 us) of section 15.2. Every case stays within the 300 us in
which the trim bring-up of the Wobbegong FCE LVDS Interface Timing, section
4, expects LOCKED and ENABLED after a retrain.

15.2 Clock monitor
------------------

The datapath watches a toggle flop clocked by each port's word clock. If the
toggle does not change for 32 datapath cycles, the port's clock is taken as
lost and its receive domain is held in reset until the toggle has changed on
256 consecutive checks. Ports 2 and 3 are also held in reset while their PLL
is out of lock.

15.3 Mute and enable
--------------------

In cycle R of every sample the datapath checks the ring. The newest entry is
good if exactly one entry arrived since the previous check, its frame-good
flag is set, the port is locked and neither R nor d has changed since the
previous check. An entry that is not good mutes the input at once: zero is written
into its delay lines, its count is cleared and a MUTE_EVENT is raised. A
muted input is enabled again after 16 consecutive good entries, and its
count starts from there. A stopped clock, a lost frame or a ring slip are
therefore all muted within one sample of being seen, well inside the
100-sample limit.

Each entry thus receives an enable and a count at the check where it is the
newest. With d = 1 the datapath releases the entry that was the newest at
the previous check, which it keeps in a register, together with the enable
and count that this entry received there, and only while the current check
is good. An entry is therefore released only if it is itself the 16th or a
later good entry since the relock, and the count counts the entries written
after the relock up to the one released. No entry written before a relock
or a receive reset reaches an output after it, whatever its frame flag,
because the failed checks of the loss restart the run. A failed check mutes with either age, so with d = 1 the good entry
from the previous check is dropped as well. A new R or d is taken in
cycle 2 of a sample and applies from cycle 0 of the next, so every sample
holds exactly one check, of one R. The first check with the new R or d
fails, so that the input runs through its 16 good entries again and no
sample is written twice or skipped.

15.4 Receive tolerance
----------------------

Each receive port receives without error when its pins meet the limits
below. Skew is the delay of a data lane's transitions after the frame
lane's, negative when the data lane is earlier. Jitter is the peak-to-peak
spread of every frame and data transition against the forwarded clock's
edges. The clock duty-cycle error is the offset of the forwarded clock's
falling edge from the middle of its period. The LVDS timing note derives
these limits from assumed device figures.

=================================  ====================  ==========================================
Quantity                           Limit                 Condition
=================================  ====================  ==========================================
Data to frame skew                 -100 ps to +800 ps    RX_TRIM zero, RX_SKEW not valid
Data to frame skew, trimmed        -700 ps to +800 ps    data trim round(-skew / 25 ps) when skew < 0,
                                                         RX_SKEW not valid
Data to frame skew, trained        -2.35 ns to +4.85 ns  RX_SKEW valid from a pattern training
Jitter                             100 ps peak to peak
Clock duty-cycle error             +-100 ps              ports 0 and 1 (2 and 3 regenerate the clock)
Clock to frame phase               any                   found by training
=================================  ====================  ==========================================

Without valid skews a data lane beyond these limits is sampled in the
neighbouring bit or at random near a transition. The port stays locked and
raises no flag, and only that lane's data are wrong, because no check
covers the data lanes in traffic. A frame lane beyond them counts frame
errors and loses lock as in section 15.1, and the input is muted as in
section 15.3.

The trained limit follows from the bit offsets of section 15.7. A stored
skew S from -400 to +200 half steps is placed at every training, whatever
the frame lane's transition, and the skew at the pins is -S / 2 steps, so
the range is 100 steps early to 200 steps late (-2.5 ns to +5.0 ns at the
nominal 25 ps step). The table keeps six steps at each end of that range
for the error of a stored skew, which is the difference between a data
lane's transition and the frame lane's, measured in scans up to 200 us
apart (section 15.6). Jitter at its limit can move the clock against the
data by 100 ps (four steps) between the two scans, and each transition is
located to within a step, so the error is at most 12 half steps. The limit
is set in delay steps, so it scales with the device's step, but jitter
takes more of the six steps when the step is shorter than 25 ps. With valid skews the data trims are not used
and no data lane is clamped at either end of the delay range, which removes
the clamp of negative trims at small frame settings.

15.5 Pattern mode
-----------------

Traffic carries no redundancy, so a data lane's bit alignment is checked
only while the sender sends a known pattern. Each receive port has a
pattern mode, set by the host in RX_PATTERN (Wobbegong FCE Interface
Specification, section 4). The patterns are below, for sample n of the
stream, with every 16-bit value sent most significant bit first.

============  ==============  ========================================================
Pattern       RX_PATTERN      data_i and data_q
============  ==============  ========================================================
traffic       0               samples, no check
fixed word    1               RX_PATTERN_WORD bits 15:0 on data_i and bits 31:16 on
                              data_q, in every sample
ramp          2               n mod 2^16 on data_i, its complement on data_q
PRBS-15       3               the sequence s[k] = s[k-14] xor s[k-15] (x^15 + x^14 + 1)
                              on data_i, without regard to sample boundaries, and its
                              complement on data_q
============  ==============  ========================================================

In pattern mode the port writes every sample into its ring with the
frame-good flag clear, so the check of section 15.3 fails and the input is
muted, with MUTE_EVENT if it was enabled. Its frame lane trains, locks and
counts frame errors exactly as in traffic, and LOCKED shows the frame lane.
The data lanes are compared with the pattern (section 15.8) and, when the
pattern trains and the port has no valid skews, trained (section 15.6).
When the port returns to traffic, its next samples are written with their
frame-good flag, and the input is enabled after 16 good entries as after a
relock, so no sample from the pattern reaches an output. A port never
leaves pattern mode by itself. The host flips a toggle with every write of
RX_PATTERN or RX_PATTERN_WORD, another with every write of RX_SKEW and a
third with every training result that it loads into RX_SKEW. The receive
domain takes the port's settings two word cycles after a toggle has passed
its two synchronizer flops, within 100 ns of the write, and also when the
toggle flipped while the domain was in reset or its clock was stopped.

Only a ramp, or a fixed word that differs from each of its fifteen
rotations, trains alignment. A word equal to one of its rotations repeats
within eight bits, so the test is ``word[15:8] != word[7:0]``, made for the
data_i and the data_q word. A fixed word that fails it on either lane is
refused. RX_PATTERN.REFUSED is then set and STICKY.PATTERN_REFUSED is set
when REFUSED rises. The port stays in pattern mode, keeps its present data
placement and counts errors against the word. A symmetric word such as
0xAAAA matches at two bit offsets, and 0x0000 has no transition to scan, so
either would train a wrong offset or never end. PRBS-15 never trains.

15.6 Data-lane training
-----------------------

A port trains its data lanes in every training (section 15.1) that starts
while it is in pattern mode with a trainable pattern and RX_SKEW.VALID is
clear. A locked port that comes into this state, because the host selects
the pattern or writes RX_SKEW with VALID clear, drops its lock and starts a
training at step 1, except for the 10.24 us after it has stored a result
(see below). The data-lane steps are inserted into section 15.1 as follows,
and
RX_PATTERN.TRAINING is set from D1 until D5 ends or the training restarts.

D1
    In step 4 the frame lane is set to its point plus its trim as usual,
    and both data lanes to step 0.

D2
    Lane data_i is scanned from step 0 upward with the steps of 15.1,
    steps 2 and 3 (15 word cycles of wait, 32 words of capture, one cycle
    of registered match and four of delay move, 52 word cycles a step), with
    the frame's rule for the reference, the region and its end, and with
    clean steps and rotations defined for the pattern below. Its
    transition e_d (in steps, the half step kept) and its centre follow as
    for the frame lane: c_d = 2 e_d - 100 if e_d >= 64, else 2 e_d + 100,
    in half steps (28 to 227). Lane data_q is scanned next in the same way, while data_i stays
    where its scan ended. A lane with no clean step or no region by step
    127 restarts the training at step 1.

D3
    The data lanes are loaded again, each to floor(c_d / 2) with bit offset
    0 and no trim, while the frame lane stays at its point.

D4
    Steps 5 and 6 of section 15.1 run, and the port locks.

D5
    The bit offset of each data lane is searched among -1, 0, +1 and +2,
    in that order, both lanes together. For each candidate the lanes not
    yet found take it and their checkers (section 15.8) start unlocked. A
    lane whose checker then passes eight consecutive good samples while
    locked within 16 samples of the candidate's start keeps the candidate.
    The search ends after the candidate at which both lanes have their
    offset, and a lane left without one after +2 restarts the training at
    step 1.

D6
    Each lane's skew against the frame lane's transition is stored as
    S = c_d - 200 o - c_f in half steps, where o is the lane's offset and
    c_f the frame lane's centre (2 e - 100 or 2 e + 100 from step 4,
    before its trim). The port publishes both skews, RX_SKEW takes them
    with VALID set (Wobbegong FCE Interface Specification, section 4),
    TRAINING clears and TRAINED sets. The lanes stay where D3 and D5 put
    them, which is where section 15.7 places them from S.

The clean steps and rotations of D2 are taken on the lane's 16-bit blocks,
as for the frame lane. With a fixed word a step is clean when all eight
blocks of its capture are equal, and its rotation is that block. With the
ramp a step is clean when the AND of the six exclusive ORs of consecutive
blocks among the first seven has exactly one bit set, the position of the
ramp's least significant bit, which is the only bit that changes in every
sample, and when the two bits that follow it on the lane (bits 15 and 14 of
the next sample) do not change in any of the seven blocks. Its rotation is
that position. The second condition keeps noise near a transition, which
leaves a single bit in the AND about once in five steps, from passing as a
clean step. The eighth block is left out so that the result is registered
before the decision. In both cases the rotation one bit on from
the reference is the reference rotated by one bit in the direction in which
a longer delay moves the capture. The pattern itself is not checked in the
scan, so D5 is what rejects a sender that sends another pattern: no
candidate passes and the training restarts. A port whose sender never sends
the chosen pattern therefore keeps restarting, with TRAINING set at times
and LOCKED clear, until the host changes the pattern or sets VALID.

After D6 the port does not restart for the unchanged state for 1,024 word
cycles (10.24 us), which covers the trip of the result to RX_SKEW. A
result that has not reached RX_SKEW by then leaves VALID clear, so the port
trains again.

The offsets in D5 are told apart in every case. A lane is tried at the
candidates below its own offset first, so a wrong candidate takes its bits
one to three bits early, or late only after the lane has missed its own
offset. A lane taken k bits off carries a fixed word rotated by k bits, and
a trainable fixed word differs from each of its rotations. For the ramp the
checker follows the least significant bit of each sample, which changes in
every sample only at the right offset. For k of 1 to 3, that place holds
bit k of n when the candidate is k bits early and bit 16 - k of n + 1 when
it is k bits late, and none of these bits changes in two samples running. A write to
RX_PATTERN or RX_PATTERN_WORD during D1 to D5 restarts the training at
step 1, and so does a write to RX_SKEW at any time after step 4.

A data-lane training is longer than a frame training by at most two scans
(2 x 66.6 us), the lane loads (at most 508 word cycles) and the search (64
samples, 2.56 us). A port whose frame lane meets section 15.4 and whose
data lanes carry the pattern within the trained skew of section 15.4
therefore sets TRAINED within 230 us of the start of its training.

15.7 Placement from stored skews
--------------------------------

RX_SKEW holds each data lane's skew S against the frame lane's transition,
in half delay steps with whole bits included (a bit is 200 half steps).
While RX_SKEW.VALID is set, every training of the port, in traffic or in
pattern mode, places the data lanes from it in step 4 instead of from the
frame point and the trims. For each lane, with c_f the frame lane's centre
of this training,

.. code-block:: text

   v     = c_f + S
   o     = the integer for which 28 <= v + 200 o <= 227
   point = floor( (v + 200 o) / 2 )                     14 to 113

and the lane is set to point with bit offset o. A bit offset o takes the
lane's sixteen bits of a sample o bit times later than the bits that the
frame lane marks, because a delay longer by 100 steps captures every bit one
bit time later. The offset can be -1, 0, +1 or +2, which places every S
from -400 to +200 half steps at every c_f from 28 to 227. If either lane's
o lies outside that range, the training cannot place the lane. It then does not
declare lock, RX_PLACE_FAILURES counts once, RX_PATTERN.PLACE_FAILED is set and the
training restarts at step 1, so a failing port counts once per training. A
training that places both lanes clears PLACE_FAILED, and so does a training
with VALID clear. TRAINED is set from the end of a training that placed the
lanes from skews, its own in D6 or RX_SKEW's, until the next training
starts.

The frame point moves by about a bit (99 steps) when a retrain finds the
transition on the other side of step 64, which a stored offset from the
frame point would not follow. With e = 64.0 (c_f = 28, point 14) and lane
data_i 600 ps early, the lane trains to c_d = 76 with o = 0, so S = +48. A
later relock that reads e = 63.5 gives c_f = 227 (point 113), v = 275,
o = -1 and point 37: the lane stays at the same delay, and its bits are
taken one bit earlier to follow the frame lane's new bit. Lane data_q,
4.8 ns late (192 steps), trains in the same training to c_d = 44 with
o = +2, so S = -384. The relock gives v = -157, o = +1 and point 21. A
training or a relock would need an offset of +3 only for a measured S below
-400, which a lane within the trained limit of section 15.4 does not give
with the measurement error that the limit allows, so +3 is not a
candidate. A lane placed at another offset than the one it trained at is 100 steps away from its trained
point, so it is off its eye centre by the step error over 100 steps (250 ps
at 10 %).

A new RX_SKEW takes effect only at a training, so every write to RX_SKEW,
and every result that the host domain loads into it, makes a port that has
passed step 4 drop its lock and start a training. The one exception is the
load of a port's own result from D6 within the 10.24 us after it, for which
the port keeps its lock. The host restores stored skews after power-up by
writing RX_SKEW with VALID set, and each port then retrains once.

15.8 Bit-error checkers
-----------------------

Each data lane has a checker that compares the lane's samples, assembled at
the lane's bit offset, with the port's pattern. A sample is good when it
has no bit error, or for the ramp when its least significant bit differs
from the previous sample's. The checker follows the rules below.

* With a fixed word every sample is compared with the word, and the checker
  is always locked.
* With PRBS-15 the checker runs a local generator that it locks once and
  then runs freely, so a bit error counts exactly once and never disturbs
  the samples after it. On data_q it inverts the received bits. Unlocked,
  every sample is compared with the prediction from the fifteen bits before
  it and then feeds the generator, and the first good sample that is not all
  zero locks the checker, so a lane stuck at one level never locks. Locked,
  the generator runs on from its own bits, and after 16 consecutive samples
  that each hold a bit error the checker is unlocked.
* With the ramp the checker follows only the least significant bit. It is
  locked after a good sample and unlocked after any other, and it counts no
  bit errors.
* The checker starts unlocked when the port locks, at every write to
  RX_PATTERN or RX_PATTERN_WORD and at every candidate of D5.

RX_PATTERN bits 12 and 13 show whether the data_i and the data_q checker
is locked. RX_LANE_ERRORS of a lane adds the bit errors of every sample that
its checker compares while locked, with a fixed word or PRBS-15, while the
port is locked and not training its data lanes (TRAINING clear, and no
data-lane training due). The errors
are added four bits at a time, and an addition that would pass 2^32 - 1 is
dropped, so a full counter stops within three of 2^32 - 1 and never wraps.
A write to RX_PATTERN of the port clears both of its counters, in the
receive domain within 100 ns of the write, whatever value is written. The
counters are zero at power-up and keep their value through every reset of
any domain. STICKY.LANE_ERROR of the port is set when bit errors are
counted on either lane, and a clear does not set it.

A test over a chosen time writes RX_PATTERN, waits, and reads both
counters. Every status and counter field reaches the host through the
receive port's status snapshot, at most 200 ns old.

16 Transmit Test Patterns
=========================

Each transmit port sends its traffic or, by host choice in TX_PATTERN, the
fixed word of TX_PATTERN_WORD, the ramp or PRBS-15 of section 15.5 on its
data lanes. Its clock and frame lanes are unchanged, and the output ring is
read and TX_SLIPS counted as in traffic. The host flips a toggle with every
write of TX_PATTERN or TX_PATTERN_WORD, and the transmit domain takes all
four ports' settings one word cycle after the toggle has passed its two
synchronizer flops. A new value takes effect at the start of the next frame,
so every sample is either all traffic or all pattern, within 150 ns of the
write.

=============  ==============================================================
Pattern        Samples from the change on
=============  ==============================================================
traffic        the output ring's samples
fixed word     data_i TX_PATTERN_WORD bits 15:0, data_q bits 31:16
ramp           data_i n mod 2^16 for the n-th sample of the pattern, counted
               from 0, and data_q its complement
PRBS-15        data_i s[0], s[1], ... with s[0] to s[14] all ones and
               s[k] = s[k-14] xor s[k-15], s[0] in bit 15 of the first sample,
               and data_q its complement
=============  ==============================================================

A change of TX_PATTERN starts the new pattern from its beginning (n = 0, or
fifteen ones). A new TX_PATTERN_WORD in the fixed-word pattern takes effect
at the next frame. A transmit reset sends nothing until the frame is
aligned, as in traffic, and then starts the pattern from its beginning. A
cable from output j to input i, with TX_PATTERN[j] and RX_PATTERN[i] set to
the same pattern, trains input i and measures the link's bit errors with
the emulator alone.
