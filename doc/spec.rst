===========================
Waialeale-IRC Specification
===========================

1  Design
=========

Waialeale-IRC is the interference-rejection GMSK equalizer of a GSM/EDGE
base-station receiver chip. One block serves six carriers received on two
antennas, and the chip carries two blocks for its twelve carriers. Bursts
with 8PSK modulation are equalized by the separate EDGE equalizer.

For each normal burst the block estimates a five-tap channel from the
26-symbol training sequence and the interference covariance of the four real
branches (I and Q of both antennas). It whitens the samples with that
covariance and runs a 16-state max-log-MAP equalizer. It then estimates
channel and covariance again from the soft symbols of the whole burst and
equalizes once more, for four passes in all. The 116 coded-bit LLRs of each
burst leave on the east stream in 29 beats of four 8-bit values.

The block is flat, in IHP SG13G2. Its core clock ``clk`` runs at 120 MHz
(8.333 ns) at the slow corner. The configuration and status registers are
reached over a daisy-chained register ring on ``ring_clk`` (25 MHz),
asynchronous to the core. One burst takes at most 11,000 core cycles, and six
bursts fit in a 577 us timeslot (69,231 cycles).

The block contains the units below. Each unit is one module in one file, and
the SRAMs, clock gates and synchronizers sit behind wrappers (``sram_512x64``,
``sram_256x64``, ``sram_256x16``, ``clock_gate``, ``sync_2ff``,
``reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Unit
     - Module
     - Instance
     - Contents
   * - Sample buffer
     - ``smp_buffer``
     - ``u_smp``
     - West input register, write halves and counts per carrier, four
       512x64 SRAMs, derotation on write
   * - MAC array
     - ``mac_array``
     - ``u_mac``
     - ``LANES`` lanes of 16x16 signed multiply (two stages) with 40-bit
       accumulators, operand selection for the three MAC phases
   * - Cholesky solver
     - ``chol_solver``
     - ``u_chol``
     - Serial factor for n up to 5, reciprocal square root, forward and
       back substitution, scaling to integers
   * - Trellis
     - ``trellis``
     - ``u_trellis``
     - ISI table, branch metrics, 16-state ACS with modulo metrics, LLR max
       trees, matched-filter SRAM and three forward-metric SRAMs
   * - Soft output
     - ``soft_out``
     - ``u_out``
     - LLR saturation, soft-symbol table, two 256x16 SRAMs, east stream
       packer
   * - Pass sequencer
     - ``pass_seq``
     - ``u_seq``
     - Slot timer, buffer halves, carrier and pass loops, register file,
       counters, core side of the ring crossing
   * - Ring node
     - ``ring_node``
     - ``u_ring``
     - Frame handling in ``ring_clk`` and the ring side of the crossing

The parameter ``LANES`` sets the number of MAC lanes. The RTL accepts 6 to
10, and the block is built with 7, the value chosen in section 6.2.

Samples are derotated as they enter the buffer and are read back by the
MAC array. The array correlates them with the symbols, the solver turns the
sums into channel and whitening coefficients, and the array then writes the
whitened matched-filter output into the trellis unit's SRAM. The trellis runs
forward and backward over the burst and hands its LLRs to the soft output
unit, which stores them with the soft symbols for the next pass and, after
the last pass, packs them onto the east stream. The sequencer starts each
step and keeps the timeslot bookkeeping described in the Waialeale-IRC
Interface, section 3.

2  Burst and symbols
====================

A normal burst has 148 symbols, numbered k = 0 to 147 and laid out as below.

======================  ==================================================
Symbols k               Content
======================  ==================================================
0 to 2                  Tail
3 to 60                 57 data symbols and a stealing flag
61 to 86                Training sequence
87 to 144               A stealing flag and 57 data symbols
145 to 147              Tail
======================  ==================================================

Symbols a\ :sub:`k` are +1 or -1, and the bit of a symbol is
b\ :sub:`k` = (1 - a\ :sub:`k`)/2. Tail symbols and all symbols outside 0 to
147 are +1. The training symbols are a\ :sub:`61+i` = 1 - 2 TSC[t][i] for
i = 0 to 25, where t is the carrier's training sequence code. The eight codes
are those of 3GPP TS 45.002, section 5.2.3, listed here with bit i = 0 on the
left.

====  ==========================
t     TSC[t][0..25]
====  ==========================
0     00100101110000100010010111
1     00101101110111100010110111
2     01000011101110100100001110
3     01000111101101000100011110
4     00011010111001000001101011
5     01001110101100000100111010
6     10100111110110001010011111
7     11101111000100101110111100
====  ==========================

The known symbols are K = {0, 1, 2, 61 to 86, 145, 146, 147}. The 116 coded
bits are those of D = {3 to 60, 87 to 144}, sent in increasing k. A positive
LLR means a\ :sub:`k` = +1 (bit 0).

Sample n of a burst (n = 0 to 159) is the beat of its carrier that comes n
beats of that carrier after the one with ``smp_start``. The equalizer uses
n = 0 to 151. The algorithm
assumes the model r[n][b] = sum over l = 0 to 4 of h[l][b] a[n - l] plus
noise, with one real channel value h[l][b] per tap l and branch b.

3  Derotation
=============

The west stream carries the samples as they leave the channel filters, one
per symbol and not derotated. At one sample per symbol a GMSK signal is close
to j\ :sup:`k` a\ :sub:`k`, and the estimator's model of real symbols holds
only after the rotation is removed. The sample buffer multiplies sample
n by (-j)\ :sup:`n` as it writes it, which maps each antenna's (I, Q) as
below. Sample n of a carrier is written to row base + n and read from the
same row, so n mod 4 is known at the write as well as at the read.

=======  ===========
n mod 4  (I', Q')
=======  ===========
0        (I, Q)
1        (Q, -I)
2        (-I, -Q)
3        (-Q, I)
=======  ===========

Each 12-bit value is sign-extended to 16 bits before it is negated, so
-(-2048) gives +2048 exactly. The four derotated values are the branches
b = 0 to 3 in the order ant0 I', ant0 Q', ant1 I', ant1 Q'. Each lies in
[-2048, 2048] and is stored in 13 bits, and the read port returns each
sign-extended to 16 bits as {b3, b2, b1, b0}. In the rest of this document r[n][b]
is always the derotated 16-bit value.

4  Solver arithmetic
====================

4.1  Number format
------------------

The Cholesky solver computes in a format called SF, written (m, e) for the
value m 2\ :sup:`e`. The mantissa m is an 18-bit two's complement number and
the exponent e a signed integer of at least 10 bits. A value is normalized
when m[17] differs from m[16], that is when m lies in [2\ :sup:`16`,
2\ :sup:`17`) or [-2\ :sup:`17`, -2\ :sup:`16`). Zero is (0, 0). All
operations return a normalized value or zero.

In the definitions below, ``>>>`` is an arithmetic right shift, which rounds
toward minus infinity, ``bitlen(v)`` is the number of bits of a non-negative
integer (0 for 0), and ``sat16`` clamps to [-32768, 32767]. The operations
are::

    norm(x, e)      x is an integer of any width
        x == 0   -> zero
        n = bitlen(x >= 0 ? x : ~x) - 17
        n > 0    -> (x >>> n, e + n)
        n <= 0   -> (x << -n, e + n)

    from_int(x)     norm(x, 0)
    mul(a, b)       zero if a or b is zero, else norm(ma * mb, ea + eb)
    neg(a)          norm(-ma, ea)
    shift(a, s)     (ma, ea + s), zero stays zero
    to_int16(a, s)  sat16(floor(ma * 2^(ea + s))), zero gives 0

    add(a, b), sub(a, b)
        a zero   -> b for add, neg(b) for sub
        b zero   -> a
        ea >= eb -> A = ma, B = mb >>> min(ea - eb, 31), e = ea
        ea <  eb -> A = ma >>> min(eb - ea, 31), B = mb, e = eb
        result      norm(A + B, e) for add, norm(A - B, e) for sub

4.2  Reciprocal square root
---------------------------

The reciprocal square root takes a seed from a table and refines it by two
Newton steps. THREE_HALVES is (0x18000, -16), the value 1.5. The bit
operations on p act on its two's complement form. ``p & 1`` is 1 for any odd
p, including a negative one, and ``p >> 1`` is floor(p / 2)::

    rsqrt(a)        a = (ma, ea)
        ma <= 0  -> zero
        p = ea + 16
        g = (ma, -16 + (p & 1))          g in [1, 4)
        j = ma[15:13]
        y = (S[p & 1][j], -17)
        repeat twice
            t = mul(y, y)
            t = mul(t, shift(g, -1))
            t = sub(THREE_HALVES, t)
            y = mul(y, t)
        result = shift(y, -(p >> 1))

The seeds are S[0][j] = round(2\ :sup:`17` / sqrt(1 + (j + 0.5)/8)) for an
even p and S[1][j] = round(2\ :sup:`17` / sqrt(2 (1 + (j + 0.5)/8))) for an
odd p, rounded half up. Their values are listed below.

=====  ========  ========
j      S[0][j]   S[1][j]
=====  ========  ========
0      127159    89915
1      120280    85051
2      114409    80899
3      109322    77302
4      104858    74146
5      100899    71347
6      97358     68842
7      94165     66585
=====  ========  ========

4.3  Cholesky factor and solve
------------------------------

The factor of a symmetric n x n matrix M (n = 4 or 5) keeps the lower
triangle L and the reciprocal pivots inv[j]. The elements M[i][j] with i > j
are read from M[j][i]. Each sum is taken in the order written::

    factor(M)
        for j = 0 to n-1
            d = M[j][j]
            for k = 0 to j-1:  d = sub(d, mul(L[j][k], L[j][k]))
            inv[j] = rsqrt(d)
            for i = j+1 to n-1
                t = M[i][j]
                for k = 0 to j-1:  t = sub(t, mul(L[i][k], L[j][k]))
                L[i][j] = mul(t, inv[j])

    solve(v)
        for i = 0 to n-1
            t = v[i]
            for k = 0 to i-1:  t = sub(t, mul(L[i][k], y[k]))
            y[i] = mul(t, inv[i])
        for i = n-1 down to 0
            t = y[i]
            for k = i+1 to n-1:  t = sub(t, mul(L[k][i], x[k]))
            x[i] = mul(t, inv[i])
        return x

A pivot that is zero or negative gives inv[j] = 0, and the affected terms of
the solution are then zero rather than undefined.

5  Burst processing
===================

5.1  Passes
-----------

Each burst is processed in four passes, p = 0 to 3. A pass runs these steps
in order:

1. MAC phase 1, channel correlation (5.3).
2. Solver job 0, channel solve (5.4).
3. MAC phase 2, residual and covariance (5.5).
4. Solver job 1, whitening and ISI (5.6).
5. MAC phase 3, matched filter (5.7).
6. Trellis, forward then backward with LLR and soft-symbol output (5.8 and
   5.9).

Pass p writes LLR SRAM p mod 2, and pass p >= 1 reads the soft symbols of
pass p - 1 from the other one. After pass 3 the packer sends the burst from
LLR SRAM 1 (5.10) while the sequencer starts the next carrier. The
configuration values TSC, LLR_SHIFT, CHAN_LOAD_SHIFT and COV_LOAD_SHIFT come
from the SCALE, TSC_A and TSC_B registers as copied at the timeslot's strobe
(Waialeale-IRC Interface, section 6).

5.2  Symbol estimates and equation sets
---------------------------------------

The estimation steps use 8-bit symbol values shat[k]. For k outside 0 to 147
and for k in K, shat[k] = 127 a\ :sub:`k`. In passes 1 to 3, shat[k] for k in
D is the soft symbol that the previous pass wrote. Pass 0 reads no soft
value, because it uses only equations whose symbols are all known.

Pass 0 uses the equation set E0 = {65 to 86} (22 equations, in which
a[k - 4] to a[k] are all training symbols). Passes 1 to 3 use E1 = {4 to 147}
(144 equations). E stands for the set of the current pass.

5.3  Channel correlation
------------------------

MAC phase 1 forms the normal matrix and the correlations as exact sums in
40-bit two's complement, which cannot overflow::

    A[i][j]  = sum over k in E of shat[k-i] * shat[k-j]     0 <= i <= j <= 4
    b[l][br] = sum over k in E of r[k][br] * shat[k-l]      l = 0..4, br = 0..3

The 15 values of A are kept in accumulators 0 to 14 in the order (0,0),
(0,1), (0,2), (0,3), (0,4), (1,1) and so on to (4,4). b[l][br] is kept in
accumulator 15 + 4l + br.

5.4  Channel solve
------------------

Solver job 0 loads the diagonal with exact integers and converts to SF::

    tr       = A[0][0] + A[1][1] + A[2][2] + A[3][3] + A[4][4]
    A'[j][j] = A[j][j] + (tr >>> CHAN_LOAD_SHIFT) + 1     off-diagonal unchanged
    factor(from_int(A'))
    for br = 0 to 3
        x = solve(from_int(b[0..4][br]))
        h_int[l][br] = to_int16(x[l], 7)                    l = 0..4

The known symbols in each equation keep A positive definite, and the
loading adds margin for low pivots.

5.5  Residual and covariance
----------------------------

MAC phase 2 forms the residuals of the current channel and their covariance,
again exact in 40 bits (at most 144 terms below 2\ :sup:`30`)::

    e[k][br]  = sat16(r[k][br] - ((sum over l = 0..4 of h_int[l][br] * shat[k-l]) >>> 7))
    Rcov[i][j] = sum over k in E of e[k][i] * e[k][j]        0 <= i <= j <= 3

The ten values of Rcov are kept in accumulators 0 to 9 in the order (0,0),
(0,1), (0,2), (0,3), (1,1), (1,2), (1,3), (2,2), (2,3), (3,3).

5.6  Whitening and ISI
----------------------

Solver job 1 loads and factors the covariance in the same way, solves for
the whitened channel taps and forms their autocorrelation::

    tr       = Rcov[0][0] + Rcov[1][1] + Rcov[2][2] + Rcov[3][3]
    R'[j][j] = Rcov[j][j] + (tr >>> COV_LOAD_SHIFT) + 1
    factor(from_int(R'))
    for l = 0 to 4
        f[l][0..3] = solve(from_int(h_int[l][0..3]))
    for l = 0 to 4
        acc = zero
        for m = 0 to 4-l
            for br = 0 to 3
                acc = add(acc, mul(from_int(h_int[m][br]), f[m+l][br]))
        s[l] = acc

The + 1 keeps R' positive definite even when all residuals are zero. The
scale E sets the size of the branch metrics. If s[0] is zero or negative,
E = 0 and all f_int and s_int are 0. Otherwise
E = clamp(-11 - e(s[0]), -63, 63), where e(s[0]) is the exponent of s[0],
and the coefficients are::

    F            = clamp(-2 - E - emax, 0, 16)
    f_int[l][br] = to_int16(f[l][br], E + F)         l = 0..4, br = 0..3
    s_int[l]     = to_int16(s[l], E)                 l = 1..4

where emax is the largest exponent among the nonzero f[l][br]. F is 16 when
E is undefined or every f is zero. With s[0] normalized, the scale puts s[0]
at 32 to 63 units of the branch metric. The filter shift F keeps every f_int
below 2\ :sup:`15` in magnitude. The filter grows as the channel weakens
while E follows the whitened channel energy, so without F a channel with taps
of a few tens of LSB would saturate f_int. E and s[0] are not used further.

5.7  Matched filter
-------------------

MAC phase 3 applies the combined whitening and matched filter and writes
z[k] to the matched-filter SRAM at address k::

    z[k] = sat16((sum over l = 0..4, br = 0..3 of f_int[l][br] * r[k+l][br]) >>> F)     k = 0..147

5.8  Trellis
------------

The trellis uses the Ungerboeck metric. The state at step k is
s = b[k-1] + 2 b[k-2] + 4 b[k-3] + 8 b[k-4] and the input is u = b[k]. The
next state is s' = ((s << 1) | u) & 15, and the predecessors of s' are
p0 = s' >> 1 and p1 = (s' >> 1) | 8, both with input u = s' & 1. The branch
metric is built from the ISI table T::

    T[s]       = sum over l = 1..4 of (bit l-1 of s ? -s_int[l] : +s_int[l])      exact, 18 bits
    y[k][s]    = clamp(z[k] - T[s], -127, 127)
    G(k, s, u) = u == 0 ? y[k][s] : -y[k][s]

State metrics are 12 bits wide and computed modulo 4096. ge(a, b) is true
when (a - b) mod 4096 < 2048, and signed12(x) maps x mod 4096 into
[-2048, 2047]. The forward recursion stores alpha[k] at address k of the
forward-metric SRAMs for each k in D, since the backward pass reads no other.
In a known step, each state whose input contradicts the known bit is set
128 below its partner state, which holds the computed value::

    alpha[0][0] = 0;  alpha[0][s] = 4096 - 128 for s = 1..15
    for k = 0 to 147
        if k in D
            store alpha[k] at address k
        for s' = 0 to 15
            u  = s' & 1
            c0 = alpha[k][p0] + G(k, p0, u)
            c1 = alpha[k][p1] + G(k, p1, u)
            alpha[k+1][s'] = ge(c0, c1) ? c0 : c1
        if k in K with known bit uk
            for each s' with (s' & 1) != uk
                alpha[k+1][s'] = alpha[k+1][s' ^ 1] - 128

The ACS runs one step per cycle. The branch metrics of step k are formed a
cycle ahead, and the loop holds only the add, the compare, the select and the
forcing of known steps.

5.9  Backward recursion and LLR
-------------------------------

The backward recursion runs from k = 147 down to 0 and forms the LLR of
each k in D from alpha[k], beta[k+1] and z[k]. The maxima below use exact
integers, and the LLR fits 15 signed bits::

    beta[148][s] = 0 for all s
    for k = 147 down to 0
        if k in D
            a'(s)  = signed12(alpha[k][s] - alpha[k][0])
            b'(s)  = signed12(beta[k+1][s] - beta[k+1][0])
            M_u    = max over s of a'(s) + G(k, s, u) + b'((2s + u) & 15)      u = 0, 1
            LLR[k] = M_0 - M_1
        if k in K with known bit uk
            beta[k][s] = beta[k+1][(2s + uk) & 15] + G(k, s, uk)
        else
            c0 = beta[k+1][(2s) & 15]     + G(k, s, 0)
            c1 = beta[k+1][(2s + 1) & 15] + G(k, s, 1)
            beta[k][s] = ge(c0, c1) ? c0 : c1

The trellis hands (k, LLR[k]) to the soft output unit in decreasing k.

5.10  Soft symbols and packing
------------------------------

The soft output unit saturates each LLR to 8 bits and maps it to a soft
symbol::

    llr8 = clamp(LLR >>> LLR_SHIFT, -127, 127)
    soft = sign(llr8) * SOFT[|llr8| >> 2]

sign(0) is 0, and a zero llr8 gives a zero soft symbol. The table is
SOFT[j] = round(127 tanh((4j + 2)/32)), rounded half up, with the values
below for j = 0 to 31.

====  ===================================
j     SOFT[j] to SOFT[j+7]
====  ===================================
0     8, 24, 38, 52, 65, 76, 85, 93
8     100, 105, 110, 113, 116, 119, 120, 122
16    123, 124, 125, 125, 125, 126, 126, 126
24    126, 127, 127, 127, 127, 127, 127, 127
====  ===================================

Pass p writes the word {soft, llr8} at address k of LLR SRAM p mod 2 for
all k in D, and writes no other address. After pass 3 the packer reads
LLR SRAM 1 at k = 3 to 60 and then 87 to 144, one word per cycle. Beat j
(0 to 28) carries the llr8 values 4j to 4j + 3 of that order in bits [7:0],
[15:8], [23:16] and [31:24], and beat 28 carries ``llr_last``.

5.11  Bit error rate
--------------------

The reference model's bit error rates were measured by ``python3
model/ber.py --bursts 1000`` (two workers, seed 7) over 1,000 bursts of 116
coded bits per point. Each antenna sees its own five-tap Rayleigh channel.
The interferer is a GMSK burst with its own training sequence and channel,
offset from the wanted burst by -1 to +1 symbols. SNR is the mean
signal-to-noise ratio per antenna and C/I the ratio of mean powers. The
samples are scaled to the default AGC level, at which the filter shift F was
16 in every burst. For comparison, the diagonal columns process the same
bursts with the off-diagonal covariance sums set to 0 before the whitening
job of every pass and the loading applied as usual, which leaves a
per-branch noise weighting without interference rejection. The rates after
pass 0 and pass 3 are listed below.

=========  ========  ==========  ==========  ==========  ==========
C/I (dB)   SNR (dB)  IRC p0      IRC p3      Diagonal    Diagonal
                                             p0          p3
=========  ========  ==========  ==========  ==========  ==========
none       6         0.01087     0.00396     0.00753     0.00333
none       10        0.00062     0.00009     0.00044     0.00005
10         20        0.00069     0.00024     0.00292     0.00167
3          15        0.02800     0.01968     0.06835     0.06753
0          20        0.05655     0.05447     0.13739     0.15284
-3         25        0.11638     0.13049     0.23118     0.27157
=========  ========  ==========  ==========  ==========  ==========

With an interferer, the full covariance lowers the error rate after pass 3
by a factor of 2.1 (C/I of -3 dB) to 7.0 (C/I of 10 dB) against the diagonal
covariance. The later passes lower the rate by a factor of about 3 without
an interferer at an SNR of 6 dB and at C/I of 10 dB, and by 30% at C/I of
3 dB.

The design has three known weaknesses:

* At C/I of -3 dB the later passes raise the error rate, from 0.116 after
  pass 0 to 0.130 after pass 3, and at 0 dB they lower it only from 0.057 to
  0.054.
* Without an interferer the full covariance does worse than the diagonal
  one, most after pass 0, whose covariance rests on 22 equations (0.0109
  against 0.0075 at an SNR of 6 dB). The figures at an SNR of 10 dB rest on about ten
  errors each.
* The scale E normalizes the whitened channel energy (section 5.6), so the
  size of the LLRs does not follow the SNR. The decoder gets LLRs of about
  the same size at every operating point.

6  Schedule
===========

6.1  Step lengths
-----------------

Each step of a pass runs on one unit from its start pulse to its done pulse,
and the sequencer takes 2 cycles from one unit's done pulse to the next
start. The unit cycle counts below were measured on the RTL, with L the lane
count and N the number of equations (22 in pass 0 and 144 in passes 1 to 3).

=====================  ================================
Step                   Unit cycles
=====================  ================================
MAC phase 1            35 ceil(N/L) + L + 13
Solver job 0           315
MAC phase 2            30 ceil(N/L) + L + 13
Solver job 1           336
MAC phase 3            20 ceil(148/L) + 2L + 9
Trellis                310
Packer, 29 beats       120
=====================  ================================

The reference model holds these counts, and ``python3 model/waialeale.py
schedule`` prints the resulting schedule for every allowed lane count. At
LANES = 7 it gives the step lengths below, each with its 2 sequencer cycles.

=====================  ==========  ===============
Step                   Pass 0      Passes 1 to 3
=====================  ==========  ===============
MAC phase 1            162         757
Solver job 0           317         317
MAC phase 2            142         652
Solver job 1           338         338
MAC phase 3            465         465
Trellis                312         312
Pass                   1,736       2,841
=====================  ==========  ===============

One burst, from the carrier's first step to the end of its pass 3, takes
1,736 + 3 x 2,841 = 10,259 cycles. The ``ts_strobe`` pulse passes the pin
register and the strobe register, and the sequencer selects carrier 0 in the
cycle after it takes the strobe. The first step thus begins 3 cycles after
the pulse, and MAC phase 1 starts 5 cycles after the pulse, after the write
of every beat accepted up to the strobe's cycle. The packer starts in the
cycle after pass 3 ends and sends the burst in 120 cycles, so carrier 0's
``llr_last`` is accepted 3 + 10,259 + 1 + 120 = 10,383 cycles after the pulse
when the east stream is ready. The sequencer selects the next carrier in the
cycle in which the packer starts, which puts the later ``llr_last`` beats
10,260 cycles apart. The counts change whenever a unit's pipeline changes,
and the command then gives the current schedule.

6.2  Lane count
---------------

Only the MAC phases scale with the lane count. The same command gives the
burst length at each allowed lane count as below.

=====  =======  =============  ======  ==============  =========
LANES  Pass 0   Passes 1 to 3  Burst   Margin to       Within
                                       10,400          budget
=====  =======  =============  ======  ==============  =========
6      1,792    3,092          11,068  -668            no
7      1,736    2,841          10,259  141             yes
8      1,615    2,590          9,385   1,015           yes
9      1,579    2,424          8,851   1,549           yes
10     1,543    2,323          8,512   1,888           yes
=====  =======  =============  ======  ==============  =========

The lane count is the value within the budget whose cell count comes nearest
the estimate of 33,000 cells. Every lane adds cells, which makes it the
smallest count within the budget, and LANES is 7. In the testbench's ``workload`` run
at 7 lanes, ``burst_cycles`` was 10,383, and in its ``late_strobe`` run
``deadline_slack_cycles`` was 174, the figures of the model.

The first synthesis, at LANES = 8, found the estimate far too low. The scan
netlists at 8 and 7 lanes, counted by the floorplan stage before any repair,
are compared with the plan below. The 8-lane netlist is from hierarchical
synthesis (run record "First placement of the base revision") and the
7-lane netlist from flat synthesis, which the flow has used since (run record
"Placement of the base revision at seven lanes").

=========================  ============  ============  ============
Figure                     Plan          LANES = 8     LANES = 7
=========================  ============  ============  ============
Standard cells             33,000        86,678        73,777
Tie cells                  not counted   9,645         9,431
Sequential cells           5,000         9,273         8,956
Logic area                 0.626 mm2     1.273 mm2     1.148 mm2
=========================  ============  ============  ============

At 7 lanes the plan underestimated the cell count by a factor of about 2.2
and the logic area by a factor of about 1.8. The main contributors are given
below. The unit figures come from synthesis of each unit alone with the
flow's mapping settings, before scan and ties, and the tie figure from the
floorplan stage.

===========================================  ===============
Contributor                                  Cells, about
===========================================  ===============
MAC array at 7 lanes                         29,000
Cholesky solver                              15,000
Trellis                                      15,000
Control (sequencer, ring node, buffer)       3,500
Tie cells on flops without a reset           8,000
===========================================  ===============

Synthesized alone, the MAC array takes 26,425 cells at 6 lanes, 32,484 at 8
and 38,657 at 10, or about 3,060 cells a lane. Each flop without a reset
brings one tie cell, because the kit's scan flop has a reset pin and the
floorplan stage gives every tied pin its own tie cell. The outline is sized
from the measured netlist (section 13.1).

6.3  Burst budget
-----------------

Carrier c must send its last LLR within (c + 1) x 11,000 cycles of the
timeslot's final sample (Waialeale-IRC Interface, section 4). Carrier 0 has
the least slack. Its processing can start only after the strobe, which
trails the final sample by up to one symbol period, and its last beat
follows the last pass by the packing time. The budget of one burst follows
from the items below.

==========================================  ======
Item                                        Cycles
==========================================  ======
Strobe after the final sample, at most      443
Strobe to the first step                    3
End of pass 3 to the packer's start         1
Packing of 116 LLRs into 29 beats           120
Deadline of carrier 0                       11,000
Left for one burst                          10,433
Planned burst length, at most               10,400
Burst length at LANES = 7                   10,259
==========================================  ======

Carrier c finishes at most 443 + 3 + (c + 1) B + c + 1 + 120 cycles after
the final sample for a burst length B, since the sequencer spends a cycle
selecting each later carrier. Carrier 0 keeps 174 cycles at 7 lanes, and the
slack of each later carrier grows by 10,999 - B.

6.4  East stream stall
----------------------

Carrier c + 1 runs pass 0 and the first five steps of pass 1 while the
packer sends carrier c. The sequencer holds it before the trellis of pass 1,
its first write to LLR SRAM 1, until carrier c's ``llr_last`` is accepted.
The next carrier's first step begins in the cycle in which the packer
starts. The stall that costs nothing, and the delay that a timeslot absorbs,
follow from the schedule at LANES = 7 as below, where the pulse is the
timeslot's ``ts_strobe`` pulse.

================================================  ======
Item                                              Cycles
================================================  ======
Next carrier's start to its pass 1 trellis        4,265
Packing of one burst without stall                120
Free stall after each of carriers 0 to 4          4,145
Last ``llr_last`` after the pulse, at most        68,787
Six bursts and the last packing, from the pulse   61,683
Processing delay that a timeslot absorbs          7,104
================================================  ======

An east stall of up to 4,145 cycles while carrier c's beats are sent, for c
from 0 to 4, delays no processing. Any stall beyond that, and every stall of
carrier 5, delays the rest of the timeslot's processing by its length.

A timeslot is handled in full when its processing ends before the next
strobe and before the first burst start of the timeslot after that. Strobes
are 69,230 or 69,231 cycles apart, and the lag after the final sample can
vary from 0 to 443 cycles, so that burst start can come 68,788 cycles after
the pulse, ahead of the next strobe. The sequencer is idle from the cycle
after the last ``llr_last`` (Waialeale-IRC Interface, section 3.4), which
may therefore come at most 68,787 cycles after the pulse. Six bursts take
3 + 6 x 10,259 + 5 + 1 + 120 = 61,683 cycles from the pulse to the last
``llr_last``, and the delays of one timeslot may add up to 7,104 cycles. At
the budget of 10,400 cycles per burst that margin would be 6,258 cycles.
What is lost beyond it is given in the Waialeale-IRC Interface, section 8.

7  Memories
===========

7.1  Macros
-----------

The block holds ten single-port SRAMs from the kit, listed below. Each is
read or written in a cycle, never both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Instances
     - Macro
     - Content
   * - ``u_smp.u_ram0`` to ``u_ram3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Samples of two timeslots, both antennas in a word
   * - ``u_trellis.u_mf``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Matched-filter output z[k]
   * - ``u_trellis.u_alpha0`` to ``u_alpha2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Forward metrics, 16 x 12 bits per step
   * - ``u_out.u_llr0``, ``u_out.u_llr1``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - LLR and soft symbol per symbol, one SRAM per pass parity

Each wrapper holds its macro as instance ``u_macro``. Writes are full
words. The BIST inputs are tied inactive and A_DLY is tied to 1, as the kit's
datasheet recommends. Each A_DOUT bus goes straight into flops at the
macro's pin edge, and read data is valid two cycles after the cycle of the
read request (section 13.3). The sample buffer registers its read data once
more, so its read port returns data three cycles after the request. Beside
each of its four capture registers stands a one-bit select flag, which
loads at the same edge as the capture register from that SRAM's registered
read enable. A capture register whose flag is clear gives zeros, and the
four words join in an OR into the output register. The words are derotated before they are written (section 3), so
no arithmetic lies between the SRAMs and the output register. With a
two-bit select shared by all four banks, which stand in two channels about
500 um apart, and the derotation after it, this cycle was the worst routed
setup path, at -1.084 ns (run record "Channel blockages, chain removal and
pocket clock roots"); with the select flags alone it still missed by
0.543 ns after placement, in the derotation's carry chain (run record
"Sample buffer read path and the ECO stage").

7.2  Sample buffer
------------------

The four sample SRAMs form 2,048 words. Carrier c's sample n in half h is at
word w = 1024 h + 160 c + n, in SRAM w[10:9] and row w[8:0]. Bits
[13b + 12 : 13b] of the word hold the derotated branch b of the sample
(section 3), b = 0 to 3, and bits [63:52] are 0. The input register loads
only accepted beats, so the derotation ahead of the write stays still
between them. The map below follows from it.

======  ====  ======================================================
SRAM    Half  Words
======  ====  ======================================================
0       0     Carriers 0 to 2, carrier 3 samples 0 to 31
1       0     Carrier 3 samples 32 to 159, carriers 4 and 5, 64 unused
2       1     As SRAM 0
3       1     As SRAM 1
======  ====  ======================================================

The write half of a burst is taken from the write parity when its
``smp_start`` arrives (Waialeale-IRC Interface, section 3), and processing
reads the other half. Writes and processing reads do not meet on one macro.

7.3  Matched-filter and forward-metric SRAMs
--------------------------------------------

The matched-filter SRAM holds z[k] in bits [15:0] of address k
(k = 0 to 147) and 0 in the other bits. The forward metrics alpha[k] of step
k form a 192-bit word at address k, with the metric of state s in bits
[12s + 11 : 12s]. Only addresses in D are written. The word is split over
the three forward-metric SRAMs as below.

==================  ===========  =======================================
SRAM                Word bits    States
==================  ===========  =======================================
``u_alpha0``        [63:0]       0 to 4, state 5 bits [3:0]
``u_alpha1``        [127:64]     State 5 bits [11:4], 6 to 9, 10 bits [7:0]
``u_alpha2``        [191:128]    State 10 bits [11:8], 11 to 15
==================  ===========  =======================================

Going backward, alpha[k] is read in the same cycle as z[k] and registered
twice, at the macros' pin edge and again before the LLR logic. The second
register was added because the wire from the east column to the LLR pair
stage missed setup at the slow corner (run records "MAC lane sum as a kept
carry tree, routed" and "SRAM lead at placement and the tap register's
routed sign-off"). Reading one cycle earlier keeps the trellis at 310
cycles. The first backward read (k = 144) falls in the cycle in which
alpha[147] would be written, so the port stays free only because known
steps store nothing.

7.4  LLR and soft-symbol SRAMs
------------------------------

Address k of an LLR SRAM holds llr8 in bits [7:0] and the soft symbol in
bits [15:8], both two's complement. Only addresses in D are written. The use
of the two SRAMs alternates by pass as below.

======  ========================  ===========================
Pass    Writes (trellis)          Reads
======  ========================  ===========================
0       ``u_llr0``                none
1       ``u_llr1``                ``u_llr0`` (soft symbols)
2       ``u_llr0``                ``u_llr1`` (soft symbols)
3       ``u_llr1``                ``u_llr0`` (soft symbols)
Packer  none                      ``u_llr1`` (LLRs)
======  ========================  ===========================

The sequencer orders the steps so that no SRAM is read and written in one
cycle (section 6.4).

8  Clocks
=========

The block has two clocks, which are asynchronous to each other. Their
periods and domains are listed below.

============  ========  =========  ===============================================
Clock         func      shift      Domain
============  ========  =========  ===============================================
``clk``       8.333 ns  40 ns      Everything except the ring node
``ring_clk``  40 ns     40 ns      Ring node and the ring side of the crossing
============  ========  =========  ===============================================

Timing is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at
the slow and the fast corner. The setup uncertainty is 0.25 ns and the hold
uncertainty 50 ps. The kit characterizes its SRAMs for the fast corner at
-55 C rather than -40 C, and those models are used as they are.

Both streams and ``ts_strobe`` are synchronous to ``clk``. Register requests
cross from ``ring_clk`` to ``clk`` by a toggle handshake through
``sync_2ff``, with the address and data held stable until the request is
acknowledged. The held address and data reach the core within one core period
(``set_max_delay`` of 8.333 ns without clock latency). They have settled
before the synchronized toggle is seen. The reset inputs are bounded in the
same way.

Each register bank with an enable is clocked through a ``clock_gate``
(sg13g2_slgcp_1), whose test enable is driven by ``scan_en``.

9  Resets
=========

9.1  Reset of one domain
------------------------

Each domain has its own active-low reset, ``rst_n`` for the core and
``ring_rst_n`` for the ring node. A reset is asserted asynchronously and
released through a ``reset_sync`` in its own domain. Both clocks must run
while either reset is asserted. SRAM contents are not cleared. The effect
of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Clears
     - Leaves running or unchanged
   * - ``rst_n``
     - Sequencer, passes and packer, slot timer and write parity, write
       halves, counts and present flags, registers to their reset values,
       counters, both streams (``smp_ready`` and ``llr_valid`` are 0), both
       ends of the crossing
     - Ring node, which forwards frames and refuses requests to this node
       with ERR, and RDATA
   * - ``ring_rst_n``
     - Ring node (``ring_out_valid`` is 0, beats are dropped), RDATA to 0,
       both ends of the crossing
     - Processing, sample buffer, registers, counters and both streams
   * - Both
     - All of the above
     - SRAM contents

9.2  Crossing order
-------------------

The toggles of the crossing and its held address and data are not reset
asynchronously. The other domain may be sampling them when the reset
arrives, and a toggle that changed under it would start a request that was
never made or replay an old one. A reset of domain X therefore clears the
crossing in this order, with Y the other domain:

1. X's other logic is reset at once. X's toggles and held data keep their
   values.
2. X's reset reaches Y through a ``sync_2ff``. While Y sees it, Y captures no
   toggle from X, clears its toggles in its own clock and raises a
   blocked flag. The ring side also refuses new requests with ERR.
3. The blocked flag returns to X through a second ``sync_2ff``, and X then
   clears its toggles in its own clock.
4. When X's reset is released, both sides hold equal toggles and no request
   is in the crossing. Y unblocks when its synchronizer sees the release. A
   request whose D0 beat came while the ring side was blocked by a core
   reset is launched then.

The release order is fixed by the clock rates. A two-flop synchronizer
passes a change after two or three edges of its clock, and each reset pin
reaches its synchronizer within 8.333 ns. The core leaves reset at most
33.3 ns after ``rst_n`` rises, while the ring side sees the release no
earlier than 40 ns after it. After ``ring_rst_n`` rises, both
sides unblock within three ``ring_clk`` cycles after the ring node leaves
reset, before the D0 beat of the first frame that it can serve. Requests
thus cannot reach a core in reset, and the core sees no toggle from a ring
node in reset. A request that is in the crossing when either reset is
asserted either completes or is lost (Waialeale-IRC Interface, section 8).

9.3  Minimum length
-------------------

A reset must last until the sequence of section 9.2 has cleared both sides.
Its steps, at worst case, take the times below.

====================================================  ==========  ==========
Step                                                  rst_n       ring_rst_n
====================================================  ==========  ==========
Pin to the reset domain's synchronizer                8.3 ns      8.3 ns
Reset reaches the other domain (3 of its periods)     120.0 ns    25.0 ns
Other side clears and raises blocked (1 period)       40.0 ns     8.3 ns
Blocked returns (3 periods of the reset domain)       25.0 ns     120.0 ns
Synchronous clear of the reset domain (1 period)      8.3 ns      40.0 ns
Total                                                 201.7 ns    201.7 ns
====================================================  ==========  ==========

Each reset, alone or with the other, must be held for at least 240 ns (six
``ring_clk`` periods, 29 core cycles), which leaves 38.3 ns of margin. After
the port rises, the release synchronizer of the reset domain keeps its
internal reset for two to three more edges. That adds to the margin but is
not counted.

10  Modes and scan
==================

The block has two modes, set as below.

=========  ===================  =========  ===========  ===============================
Mode       Clocks               scan_en    test_mode    Use
=========  ===================  =========  ===========  ===============================
func       120 MHz and 25 MHz   0          0            Normal operation
shift      both 25 MHz          1          1            Scan shift
=========  ===================  =========  ===========  ===============================

The design is full scan. Eight chains shift in ``shift`` mode, chain i from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``ring_clk`` flops. Where a chain changes clock, a lockup latch is
inserted. No chain ends on the first stage of a synchronizer, to avoid a scan
output that follows a flop sampling an asynchronous signal. ``test_mode``
bypasses both reset synchronizers, which lets the internal resets follow the
reset ports directly, and ``scan_en`` opens all clock gates. The reset ports
are held high while the chains shift.

The spare flops of section 11.7 are plain flops with their inputs tied, and
they are on no chain.

11  Floorplan and clocking
==========================

11.1  Outline
-------------

The outline is set by the utilization, counted as standard-cell plus macro
area over the core area (OpenROAD's ``report_design_area``). It is 50% in the
base revision and 56% in the shrink. The base core is 1.6 times as wide as it
is tall. The shrink keeps the width and loses a full-width strip at the
north. The core sits 9.60 um inside the die at the west and east edges and
7.56 um inside at the south and north edges, and the die's south-west corner
is the origin in both revisions, so the west, east and south pins keep their
coordinates. Section 13.1 derives the sizes, which are listed below.

=========  ======================  ======================  ====  ===========
Revision   Core (um)               Die (um)                Rows  Utilization
=========  ======================  ======================  ====  ===========
base       2,800.80 x 1,753.92     2,820.00 x 1,769.04     464   50%
shrink     2,800.80 x 1,568.70     2,820.00 x 1,583.82     415   56%
=========  ======================  ======================  ====  ===========

A row holds 5,835 sites of 0.48 um. The shrink removes 49 rows (185.22 um).
No pin or macro of the block lies in that strip in either revision.

11.2  Macro columns
-------------------

The macros block Metal1 to Metal4 and carry their pins on one edge, so
signals cross a macro only on Metal5, which runs horizontally. North-south
traffic must use macro-free columns. The core is therefore divided into
three columns above a south band:

* The west column holds the four sample SRAMs flush with the west core edge,
  as two face-to-face pairs. The pin edges of a pair face a channel, and the
  pairs stand pinless edge to pinless edge. The channels open east toward
  the centre column.
* The centre column, 1,206.40 um wide, is free of macros, and the south band
  reaches every unit through it. The flow sets no placement region for any
  unit, and timing-driven global placement arranges the logic.
* The east column holds the forward-metric and matched-filter SRAMs flush
  with the east core edge, as two face-to-face pairs with channels opening
  west. The two LLR SRAMs stand side by side at its south end, pins down
  toward the output packer.
* The south band is 280 um high, rounded up to 283.50 um by the first macro
  row. It holds the west input logic, the sequencer, register file and ring
  node, and the output packer, with the pins of all three edges.

Each macro is placed at the first height above the macro or channel below
it (the first at the top of the south band) at which its pin edge lies on
a Metal3 track and 0.5 to 1.5 um beyond a boundary of the global router's
7.2 um grid, away from the macro. Every pin then has a horizontal access
point, and the router cell that holds it lies mostly in the channel. A pin
whose router cell lay mostly over its macro had no routing capacity out of
that cell, and the kit's 256x64 pins off the Metal3 tracks had no access
point for the detailed router. The macros stand as below, in die
coordinates. An MX macro has its pins on its north edge and an R0 macro on
its south edge. The positions are those of the macro stage and are the same
in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - ``u_smp.u_ram0``
     - MX
     - 9.60 to 794.08
     - 291.66 to 483.00
   * - ``u_smp.u_ram1``
     - R0
     - 9.60 to 794.08
     - 567.42 to 758.76
   * - ``u_smp.u_ram2``
     - MX
     - 9.60 to 794.08
     - 788.52 to 979.86
   * - ``u_smp.u_ram3``
     - R0
     - 9.60 to 794.08
     - 1,064.28 to 1,255.62
   * - ``u_out.u_llr0``
     - R0
     - 2,296.80 to 2,533.60
     - 294.00 to 412.78
   * - ``u_out.u_llr1``
     - R0
     - 2,573.60 to 2,810.40
     - 294.00 to 412.78
   * - ``u_trellis.u_alpha0``
     - MX
     - 2,025.92 to 2,810.40
     - 436.46 to 555.24
   * - ``u_trellis.u_alpha1``
     - R0
     - 2,025.92 to 2,810.40
     - 639.66 to 758.44
   * - ``u_trellis.u_alpha2``
     - MX
     - 2,025.92 to 2,810.40
     - 782.12 to 900.90
   * - ``u_trellis.u_mf``
     - R0
     - 2,025.92 to 2,810.40
     - 984.90 to 1,103.68

No two macros may touch. Touching macros would break the 0.21 um Metal2
spacing, because the kit's Metal2 shapes lie 0.025 um inside the macro
edge, and the Metal4 supply pins of one macro would meet the opposite net's
pins of the other. The gaps that the flow leaves are listed below. The flow asks for
80 um channels and 20 um (two macro halos) between pinless edges, and the row
boundaries and the pin-edge alignment round each up.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Gap
     - Width (um)
   * - Sample channels, ``u_ram0`` to ``u_ram1`` and ``u_ram2`` to
       ``u_ram3``
     - 84.42
   * - Forward-metric channels, ``u_alpha0`` to ``u_alpha1`` and
       ``u_alpha2`` to ``u_mf``
     - 84.42 and 84.00
   * - ``u_ram1`` to ``u_ram2``, back to back
     - 29.76
   * - ``u_alpha1`` to ``u_alpha2``, back to back
     - 23.68
   * - LLR SRAMs to ``u_alpha0``
     - 23.68
   * - ``u_llr0`` to ``u_llr1``, side by side
     - 40.00

The highest macro ends at 1,255.62 um, 320.64 um below the shrink's north
core edge at 1,576.26 um. Each sample pair is one buffer half, so writes and
processing reads use different channels.

No row is left within 10 um of a macro (the macro halo), which keeps
standard cells and slivers of rows out of the back-to-back gaps and leaves rows about 64 um
high in every channel. At the open end of every channel, a partial
placement blockage 80 um wide, centred on the column's inner edge and as
high as the channel, holds the cell density to 50%, so that the wires
leaving the channel find room. Inside the channel, only a band of rows
16 um high along each pin edge is open to standard cells, for the registers
and tie cells that serve the pins, and the rest of the channel is a hard
placement blockage. The back-to-back gaps face no pins and are blocked
whole. With cells free to fill a channel, the busiest one held 1,349 cells
and 451 nets crossed its mouth, where its two SRAMs need about 280 (run
record "Channel blockages, chain removal and pocket clock roots").

Each free space between two macros of a column, and the space under and over
a column, is a pocket that opens only toward the centre column. No wire
crosses a column north to south, so a net with pins in two pockets would
have to leave one by its mouth and enter the other, a detour that the global
router does not search. Such a net gets a buffer 50 um outside the mouth of
each pocket that holds loads and not the driver, and that buffer drives the
pocket's loads. The placement, scan and clock-tree stages insert these
buffers, clock nets included. The routing stage stops on any net that still
joins two pockets, and inserts them again after its own repair. A channel
carries the signals of its two SRAMs out of its mouth on Metal3 and Metal5,
about 270 in the busiest channel, so the global router's reserve is 0.1 on
Metal3 and none on Metal5. Metal2 keeps a reserve of 0.5 and Metal4 one of
0.1. Reserves of 0.65 and 0.15, which would shorten detailed routing, left
the global route of run ``edge-base`` with an overflow of 4,405.

Before global placement, each SRAM data output's capture flop and a
buffer for each input pin that logic drives are placed on the three rows
of the band along the SRAM's pin edge, as near their pins as the rows
allow (440 flops and 562 buffers), and held there while the rest is
placed. A capture flop placed by the global placer alone could land
outside its channel, and the routed wire from an A_DOUT pin then reached
86 fF against the pin's limit of 64 fF (run record "MAC lane sum as a kept
carry tree, routed"). After global placement, tie cells of one kind
whose pins lie in one 30 um square share one cell, up to eight pins, which
removes about 5,700 of the 9,758 tie cells.

11.3  Pins
----------

The pins lie in rows along the west, east and south edges, and the north
edge has none, because the EDGE equalizer sits above it. Each pin is a
rectangle 1.0 um deep and 0.3 um wide at the die edge. The west and east
rows are centred on the middle of the south band (y = 147.56 um) and the
south row on the middle of the die (x = 1,410.00 um). Each pitch is ten
routing tracks of the pin layer. The pin stage places the pins as below,
with the buses in increasing bit order from south to north and from west to
east.

.. list-table::
   :header-rows: 1
   :widths: 8 9 7 8 18 50

   * - Edge
     - Layer
     - Pins
     - Pitch (um)
     - Extent (um)
     - Order
   * - West
     - Metal3
     - 54
     - 4.2
     - y 37.80 to 260.40
     - ``smp_data``, ``smp_carrier``, ``smp_start``, ``smp_valid``,
       ``smp_ready``
   * - East
     - Metal3
     - 38
     - 4.2
     - y 71.40 to 226.80
     - ``llr_data``, ``llr_carrier``, ``llr_last``, ``llr_valid``,
       ``llr_ready``
   * - South
     - Metal2
     - 41
     - 4.8
     - x 1,315.20 to 1,507.20
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
       ``ts_strobe``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in``, ``ring_out_valid``, ``ring_out``, ``scan_out``

The positions depend only on the die width, the core origin and the south
band, which both revisions share. Every pin lies below
260.40 um, far from the shrink's strip. Signals route on Metal2 to Metal5,
and Metal1 carries the cells' pins and rails. Every data port meets a
buffer of its own beside its pin. The clock ports go straight to their
trees, and the scan ports get their buffers when the chains are stitched.

11.4  Clock trees
-----------------

``clk`` and ``ring_clk`` enter in the middle of the south edge, at
x = 1,353.60 and 1,363.20 um. The ``clk`` tree is built from there over the
whole core, with leaf clusters of at most eight sinks, because the
Liberty's fanout limit of 8 holds on clock nets too. Sinks inside a channel
or a back-to-back gap hang below a buffer at that pocket's mouth, which gets
a subtree of its own, and the tree builder balances the levels below the
clock gates and these buffers against the rest. A clock net that the tree
builder leaves with more than eight loads is split by x into runs of at
most eight, each driven by a copy of its driver. A mouth buffer that hangs
on a leaf net beside registers gets a driver of its own, a copy of the
leaf's driver beside it, so that the leaf's wire stays with its registers
and does not run on to the mouth.

The tree builder ends the branches of a small gated tree a few levels below
its gate and wires the registers to the last buffer wherever they lie. A
leaf of ``u_chol.arrived_clk`` ran 1.9 mm to seven registers that way, and
one of ``u_trellis.alpha_clk_regs`` 600 um to four registers that lie
together. Every clock net with a register clock pin over 130 ps at the slow
corner is therefore split at the widest gaps between its loads, until no
group spans more than 250 um. The group nearest to the driver stays on it,
and the driver moves to that group when it lies more than 250 um away.
Every other group gets a copy of the driver at its centre, on the same
input, so that the tree keeps its levels. The target is derived in section
13.7.

The SRAM clock pins are taken off the register tree and get a branch of
their own from the ``clk`` port: a buffer beside the port, one beside each
column and one at each macro's clock pin. They are clocked about 1.3 ns
ahead of the registers at the slow corner, because the read path binds
the period (section 13.3) and the write and address paths have the margin
for it. Placement, which times ideal clocks, models this lead as a latency
of -0.9 ns on the SRAM clock pins, a little under the lead against the
earliest register (0.95 ns at the slow corner for the tap-register build).
The tree stage propagates the clocks, which drops it. The ``ring_clk`` tree serves only the ring node and the ring side
of the crossing. The clock gates sit with the register banks they serve.

11.5  Routing and the routed ECO
--------------------------------

Every stage estimates wires from the platform's layer values with their
capacitance scaled as in the sign-off's parasitics, by 1.12 at the slow
corner and 0.88 at the fast one. The global route is repaired for slew,
capacitance, setup and hold on its own parasitics, keeping a quarter of each
slew and capacitance limit in reserve and removing no buffers. The reserve
is there because the detailed routes of commit afaab06 came out up to 27%
over their estimates at the pins that missed. Buffers stay because a removal
inside the incremental global route corrupts its edge usage (GRT-0228). Its
antennas are repaired on its guides. The nets into and out of the mouth
buffers that the tree stage and this repair add are repaired once more after
them. The detailed route follows, and the antennas are then read and
repaired again on the detailed wires. The routed layout is extracted with
the kit's OpenRCX rules in a process of its own, because extraction rewrites
the database's wires. One extraction serves both corners, with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, the
scaling of the sign-off command's own parasitics.

The routed ECO is a stage of its own between routing and fill. It
extracts the routing stage's database in the same way and reads the
functional constraints only then, so that the register nearest each
clock's mean arrival, from which the port budgets count, is chosen on the
routed clock wires, as in the sign-off. It frees
``test_mode`` and makes paths from it false, so that the reset
synchronizers' bypass, which the sign-off times in shift mode under the
one-period bound from ``rst_n`` and ``ring_rst_n``, is repaired with the
functional paths; no earlier stage times that bypass. It then repairs slew
and capacitance with a fifth of each limit in reserve, setup, and hold with a
0.05 ns margin, again removing no buffers. Nets that the repair changes
are timed without wire until they are routed (EST-0027), and the reserve
covers the wire that they then get. Only new and resized cells move in
legalization, and every other cell is locked for it. The wires of each
net whose pins changed or moved are removed, the global router routes
those nets incrementally, and the detailed router lays them and keeps
every other net's wires. Antennas are read and repaired on the wires, and
the layout is extracted once more for the stage's report. Its first try,
on the layout of run ``mac-sum-base``, took setup from -0.590 to -0.209 ns
with no routing or antenna violation left, but the nets it changed were
sized without wire, and 23 SRAM input pins ended over their slew limit
where 2 had been (run record "Routed ECO stage on the MAC-sum layout"). It
also took two hours on three threads. Since then the stage runs in
every build, in three rounds.
Fill cells follow in a stage of their own.

The first round also delays the clock of a register whose setup its
repair leaves missed, by delay cells on the register's clock pin, where the
paths that the register starts have room and the delay takes the hold at
its inputs no more than 0.1 ns below zero, which the hold repair that
follows mends. The bound counts each cell as 0.12 ns, its delay at the
fast corner. A cell delays the clock by about 0.2 ns at the slow corner,
where the miss can therefore be deeper, and the hold repair mends it there
too.
An input whose setup slack exceeds 1 ns is left out of that hold bound,
since a hold buffer there costs nothing that matters: the scan input's
shift path from the previous flop of a chain is such an input. Without
this, the shrink with spares of run ``spares-middle-build`` kept 0.200 ns
of hold at the scan input of ``u_chol.h_int[316]`` (7.16 ns of setup
slack) against the bound of 0.26 ns for three cells, and ended 0.513 ns
short; with it, run ``release-1.1`` delayed 45 registers of the solver
in the first round and the shrink met setup (run record "Release 1.1").
The second round gives each weak driver on a path within 0.1 ns of a
miss a buffer: a cell other than a buffer or an inverter, flops included,
whose output slew exceeds 1 ns. Such a slew marks a long wire that the
resize often cannot mend, since many gates (``xnor2``, ``nand3``,
``o21ai``) come in one size only. The buffer is inserted at the driver's
origin, and the legalizer moves it to the nearest free sites, which can
lie far from the gate (212 um in the shrink of run ``release-1.3``).
Neither the buffers nor the third round's resize are followed by a hold
repair, and the sign-off's hold check judges what they leave. The second round then
delays clocks, by one delay cell or one small buffer, where
the hold keeps 0.05 ns with no repair after it. The third round buffers
weak drivers in the same way, then resizes gates on the paths still
missed, on the second round's extraction and with no buffer added or
removed by the resize, aiming 0.1 ns past each requirement, and then
delays clocks as the second does. A net keeps
its extracted wire unless the legalizer moves a resized gate on it, and
those nets are routed again. Fill reads the third round's database. No
round delays a register on a port path (one that a west, east, strobe,
ring or scan port reaches through logic, or that reaches one), because
the port budgets count from the mean clock arrival of those registers,
nor delays the end of a path that starts at an input port.

11.6  Shrink revision
---------------------

The shrink is an ECO on the base revision's scan database, the one written
after the chains are stitched. Its netlist and pins are the base's, and it is
never synthesized or stitched again. The ECO script cuts the outline to the
shrink core of section 11.1 and keeps the width and the south-west origin.
Every signal pin keeps its shapes, and the script stops if a pin reaches into
the removed strip or differs afterwards. The table below lists what the ECO
keeps and what it leaves to the stages that follow.

==============================  ==========================================
Base content                    In the shrink
==============================  ==========================================
Netlist, scan flops, chains     Kept, with the chains' port buffers
Signal pins                     Kept, shapes unchanged
Placement, macros included      Removed; the stages place again
Placement buffers               Removed (port, SRAM pin, mouth, repair and
                                scan enable buffers)
Tie cells                       One a pin again, shared after placement
Rows, tracks                    Made again for the shrink core
Supply grid and supply pins     Removed; the grid stage draws them again
Placement blockages             Removed; the macro stage sets them again
==============================  ==========================================

Global placement would replace every start location, and the cells in the
strip have no site near where they were, so placement starts over. The
placement buffers served the base's placement, and the stages insert their
own for the new one. The macro, grid, global placement, placement, tree,
routing and fill stages are the base's scripts. The pin stage keeps the
database as the macro stage wrote it. In place of the stitching, the
shrink's scan stage builds the scan enable tree for the new placement, with
the scan pins released from their functional case analysis as in the base,
and copies the base's chain order for the scan shift simulation.

The chains keep the base's order, which followed the base's placement. The
shrink's placement sees the chain links only as wires on the flops' outputs.

The shrink's sign-off configuration holds its logic and its signal pins to
the base's scan database, and its floorplan check compares every signal pin
with the base's.

11.7  Spare cells
-----------------

Both revisions carry 96 groups of spare cells, so that a change of function
found after the base layers are made can be wired up with metal only. The
groups stand on a grid of 12 columns by 8 rows over the core, one group to
a grid cell, and hold the kit's ordinary cells at their smallest drive. A
group contains the cells below.

==================  =====  ===============================================
Cell                Count  Use in a change
==================  =====  ===============================================
``sg13g2_dfrbp_1``  4      Register bits, with reset
``sg13g2_mux2_1``   4      Load enables, or the select of a clip
``sg13g2_nand2_1``  3      Write decode, read-back gating
``sg13g2_nor2_1``   3      Write decode
``sg13g2_inv_1``    3      Polarity
``sg13g2_xnor2_1``  2      Equality compare
``sg13g2_a21oi_1``  2      Magnitude compare, read-back merge
``sg13g2_o21ai_1``  2      Magnitude compare, read-back merge
``sg13g2_buf_1``    2      Repeaters on a long fix net
``sg13g2_tielo``    8      Ties of the group's 57 inputs, eight to a cell
==================  =====  ===============================================

A group is sized for a new register field of four bits: four flops with
their load multiplexers, the decode of the field's address from the
register file's existing select terms in two or three NAND2 and NOR2
gates, and the read-back merged into the existing read multiplexer through
the AOI and OAI cells. A compare and clip on one 8-bit LLR against a limit
held in such a field takes the eight multiplexers and the compare cells of
two neighbouring groups. The 25 cells and 8 ties of a group cover
481 um2, so the 96 groups hold 2,400 spare cells and 768 ties, 2.2% of the
140,881 cells of the synthesized netlist, in 46,157 um2. That adds 0.94
points to the base revision's utilization and 1.05 points to the
shrink's, which keeps both within a point of 50% and 56%.

The pitch follows from the reach of a fix net at 120 MHz. A net of an
added cell runs from the logic that it changes to a group and back. At the
slow corner a cell of the smallest drive adds about 4.3 ps for each fF of
load, and a Metal2 or Metal3 wire holds about 0.20 fF/um with the 1.12
scaling of the slow corner, so the driver adds 0.87 ps/um. The slower edge
at the far end costs the next cell about 0.3 ps/um more. A fix therefore
spends about 1.2 ps for each micrometre between the logic and its group on
each leg, 2.4 ps/um of reach in all. The worst setup slack that such
changes meet in the routed base of release 1.0, at sign-off parasitics and
the slow corner, is 1.18 ns at the output packer's registers and 1.93 ns at
the register file's. A compare and select of three gate levels and a
multiplexer takes about 0.6 ns there, which leaves 0.58 ns for wire at the
packer, or a reach of 240 um. Every free site must lie within 240 um of a
group, counted along the routing directions to the group's outline. The
count runs straight across the SRAMs, although a net of a group in a
channel can leave only through the channel's mouth. A site beyond an SRAM
from such a group is therefore in reach only through another group.

The grid divides the base core into cells of 233.40 by 219.24 um. With
one group at the centre of each cell, the farthest site lies about half
the sum of the pitches (226 um) from the group's outline, less half the
group's size, which stays within the reach. The shrink keeps the base's
pitch and origin, so that its groups stand where the base's do beside the
SRAMs, which keep their places. The centres of its top row lie above its
core, and those 12 groups stand below its north edge.

The spare stage runs after global placement. It takes the grid cells row
by row from the south, west to east in each row, and places each group's
footprint, three rows of 58.56 um, at the free place nearest to the cell's
centre. The search runs in rings of growing Manhattan distance on a step
of five sites across and one row up or down, and takes the nearest place
in the first ring that has one. The footprint must lie on the rows, which the macro
stage cuts around every SRAM and its 10 um halo, and off the 16 um band
beyond the halo along each SRAM's pin edge. That band holds the capture
flops, input buffers and ties that serve the SRAM's pins, which the SRAM
edge stage puts there before global placement. The footprint must also lie
outside every partial blockage, which the legalizer treats as full, and
keep 60 um from it, since the partial blockages mark the channel mouths
where the channels' nets and mouth buffers leave. The full blockage in the
middle of a channel keeps logic out, because logic there would send its own
nets through the mouth. A group has no net beyond its own ties, so it may
stand there, and the stage cuts that blockage around the group's cells row
by row, so that the group's free sites stay blocked. The other full
blockages, in the gaps between back-to-back SRAMs, stay closed. Where a centre falls on an SRAM column, the group goes to
the middle of the nearest channel or to a pocket beside the SRAMs. No group stands within
60 um of another, so that two grid rows whose centres fall on the same
SRAM column do not both go into one channel. The second goes past the
column instead. Every input of a spare is
tied low to the group's own tie cells, each placed just ahead of the
eight pins that it drives, and the outputs are left open. The cells of a
group are fixed in place, so that legalization moves the logic around the
group and not the group. The gates and the ties are marked untouchable
for the repairs that follow. The flops are not, since the clock tree
builder stops on an untouchable flop. Their clock, data and reset pins are
tied low, so they hold their reset, no clock tree reaches them, and the
timer counts them as unclocked registers. They are not scan flops and are
on no scan chain. The stage then legalizes the placement.

The first trial let the legalizer move the groups. Groups in the east
column's channels spread out to twice their width and pushed the pocket
logic toward the channel mouth, and the base's global route overflowed by
two edges there. The shrink's grid then had its own row pitch, which put
six groups into one east channel, and its global route overflowed by 916
edges. With the groups fixed on the base's pitch, both global routes
were free of overflow, but the base's second grid rows over both columns
still shared the channels with the rows below them, six groups to a
channel, and the global-route repair of the base stopped on GRT-0232 when
its incremental routes crowded a few edges (run record "Spare cells:
first builds and trials").
The spacing rule above keeps three groups to a channel, and the
incremental routes of the repairs now allow congestion, as their closing
route already did. The closing route was then still congested at the east
column's first channel mouth, beside which a group stood at the corner of
the mouth's blockage. With the 60 um margin around the mouths, the base's
repairs ended with no congestion. The groups in the channels then stood
on the pin bands, since the channels' middles were closed to them, and
legalization pushed the pin cells away: the tie of alpha0's A_BM[55..62]
moved about 280 um to the far side of its column, and the routed base
missed the slew limit on 64 SRAM pins and the setup limit by 0.062 ns
(run record "Spare cells: first builds and trials", run
``spares-route``). With the groups off the pin bands and in the channels'
middles, every one of the base's 1,872 tied SRAM pins has its tie at the
same origin after placement as in release 1.0 (trial ``spares-middle``).

The shrink starts from the base's scan database, whose netlist holds the
spares, and the same stage places them again on the shrink's grid and
ties them again. Spares are named by grid cell and kind, such as
``spare_c03_r05_nand2_1`` for the second NAND2 of column 3, row 5, and
their ties ``spare_c03_r05_tie_0`` on nets ``spare_c03_r05_low_0``.

The floorplan check counts the spares of each kind against the plan,
holds every group to its contents, checks that every input of a spare
flop is on a tie cell, and holds every row site outside the SRAMs and hard
blockages within the reach of a group. It runs on the placed design in CI
and on the routed layout of both revisions before sign-off. Its own test
removes group ``spare_c00_r02``, in the middle of the west column's lowest
channel, and the check must then fail on the count and on the reach.

12  Power grid
==============

The standard-cell rails on Metal1, 0.44 um wide, run horizontally at a
3.78 um pitch. Metal5 also runs horizontally and would meet only the rails
it lies on. The rails are therefore joined by via stacks, at each crossing
with a rail of the same net, to vertical TopMetal1 straps 2.2 um wide. Each
75.6 um of the core holds a VSS and a VDD strap, 37.8 um apart, the first
VSS strap centred 13.6 um from the west core edge. The TopMetal1 straps run over the
whole core and carry the block's supply pins.

Horizontal Metal5 straps are used only over the SRAMs, in a macro grid that
covers each macro and 1 um around it. Its straps are 3.0 um wide at a 50 um
pitch, a VDD and a VSS strap 25 um apart in each pitch. They cross the
macro's vertical Metal4 supply pins and join the TopMetal1 straps above.
VDD! covers only the 38.8 um at the macro's pin edge, VDDARRAY! starts
45.5 um from that edge and VSS! runs the full height. The pitch puts a VDD
strap in the VDD! band in either orientation and further VDD straps across
VDDARRAY!. VDD! and VDDARRAY! both join the VDD net and VSS! the VSS net.
The channels carry no Metal5 strap and keep Metal5 for signals. TopMetal2
belongs to the chip and stays empty. The grid stage checks both nets with
``check_power_grid``.

Static drop is held to 3% of the supply on each net. The analysis feeds each
net only where its TopMetal1 straps cross the chip's TopMetal2 straps, which
are taken to be horizontal at a pitch of 302.4 um (four strap pitches), the
first 151.2 um above the south core edge. The sign-off configuration lists
these points, 222 a net in the base and 185 in the shrink, written by
``scripts/power_sources.py``. A
finer chip grid only lowers the drop. At an assumed 100 mA (120 mW at
1.2 V) spread over the core, the drop along a TopMetal1 strap between feed
points is about 0.2 mV, along a Metal1 rail between straps under 0.1 mV and
in a via stack well under 1 mV. The drop stays far below the limit, and the
sign-off IR analysis gives the figure.

The kit's SRAM Liberty files carry internal power on A_CLK for each access
and a leakage power. The slow-corner figures are listed below, and the
sign-off power and IR analyses take the SRAM power from them at the
workload's activity.

================================  ===========  ===========  =========
Macro                             Read (pJ)    Write (pJ)   Leakage
================================  ===========  ===========  =========
RM_IHPSG13_1P_512x64_c2_bm_bist   55.9         66.3         2.6 uW
RM_IHPSG13_1P_256x64_c2_bm_bist   42.1         53.3         1.3 uW
RM_IHPSG13_1P_256x16_c2_bm_bist   11.9         15.4         0.33 uW
================================  ===========  ===========  =========

13  Sizes and margins
=====================

13.1  Core area
---------------

The core is sized from the placed design and the growth measured from
placement to the routed layout. In run ``mac-sum-base`` the clock tree, the
global-route repairs and the antenna diodes added 180,088 um2, 15.1% of the
scan netlist's 1.195 mm2 of logic. ``make size`` derives the outline from
the scan netlist's report and the placement stage's summary, here from a
placement of that run's netlist with the SRAM pin cells and shared ties of
section 11.2, as below.

==============================================  ==============
Item                                            Area
==============================================  ==============
Placed design, SRAMs included                   2.271 mm2
Tree, repair and diodes, 15.1% of the logic     0.180 mm2
Routed estimate                                 2.451 mm2
Core at 50%                                     4.903 mm2
==============================================  ==============

At 1.6 to 1 the width is cut to 5,835 sites of 0.48 um (2,800.80 um). The
base height is rounded up to 464 rows of 3.78 um (1,753.92 um), 49.9%, and
the shrink's is the base's times 50/56, rounded up to 415 rows
(1,568.70 um), 55.8%. With the margins of 9.60 and 7.56 um the base die is
2,820.00 x 1,769.04 um (4.989 mm2). The first outline was sized on an
allowance of 20% from the scan netlist, and its routed base stood at 51.9%.

13.2  Macros and channels
-------------------------

The macro sizes from the kit's LEF add up as below.

================================  ==================  =====  ============
Macro                             Size (um)           Count  Area
================================  ==================  =====  ============
RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34     4      0.600 mm2
RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78     4      0.373 mm2
RM_IHPSG13_1P_256x16_c2_bm_bist   236.8 x 118.78      2      0.056 mm2
Total                                                 10     1.029 mm2
================================  ==================  =====  ============

The west column is 784.48 um wide and 947.34 um high, four macros, two
channels and one back-to-back gap. The east column is as wide and 799.18 um
high. The centre column keeps 2,800.80 - 2 x 784.48 = 1,231.84 um.

A channel takes the signals of two macros east or west along its length.
The floorplan stage lays the horizontal tracks of Metal3 and Metal5 at the
kit's 0.42 um pitch, so an 84 um channel has 200 tracks on each of them.
The busiest channel, between ``u_alpha0`` and ``u_alpha1``, carries two
64-bit data buses in each direction, a shared 8-bit address and the
controls, about 270 signals or 68% of those tracks, and every other net of
the cells placed in the channel leaves by the same mouth. The channel's 128
capture flops take about 8,100 um2, 15% of its 50,500 um2 of rows.
A sample channel carries the 52-bit write data and the 52-bit read data of
each of its two SRAMs, the addresses and the controls, about 236 signals.

13.3  SRAM read path
--------------------

The read path of the 512x64 SRAM sets the clock, and its margin is derived
below from the kit's slow-corner Liberty.

==========================================  ===========
Item                                        ns
==========================================  ===========
Clock period                                8.333
Setup uncertainty                           0.25
A_CLK to A_DOUT, slow corner                6.31 to 6.73
Same with 5% OCV                            7.06
Capture flop setup                          about 0.2
Left for wire and clock skew                0.82
==========================================  ===========

Less than 1 ns is left. Each A_DOUT bus goes straight into a flop placed at
the macro's pin edge, and the data is used a cycle later. The 256x64 and
256x16 SRAMs are faster (at most 5.46 and 5.30 ns). They follow the same
rule to give all read ports the same latency.

13.4  ACS loop
--------------

The 16-state ACS loop is one trellis step per cycle by architecture, and its
butterfly wiring cannot be pipelined away. Its path is estimated below from
the kit's slow-corner cell delays at about 23 fF of load.

==================================================  ========
Stage                                               ns
==================================================  ========
Metric flop clock to output                         0.45
Add branch metric, 12 bits                          1.80
Compare the two candidates, 12-bit subtract         1.80
Select, with fanout of the compare                  0.70
Known-step forcing, subtract 128 and select         0.80
Butterfly wiring across 16 states                   1.00
Setup                                               0.20
Total                                               6.75
With 5% OCV                                         7.09
Available (8.333 - 0.25)                            8.08
==================================================  ========

The estimate leaves about 1 ns, which is tight, and the trellis was built
and timed first. With placement parasitics at 7 lanes the loop meets its
period, and the trellis's worst path is the LLR maximum tree, at -0.456 ns
(run record "Placement of the base revision at seven lanes").

13.5  MAC lane sum
------------------

Each lane adds its 32-bit product to its 32-bit sum in one cycle. Written
as a plain addition, the sum came out of synthesis as a carry chain about
35 gates deep, because the ABC passes rewrite the adder for node count, and
in the routed layout of commit afaab06 it missed setup by 0.758 ns on 153
endpoints. The sum is therefore a Brent-Kung carry tree over bits 30 to 0,
four levels up and four down, whose generate and propagate nodes are kept
through synthesis. It is proven equal to the addition for every operand
pair. The lane alone, synthesized and timed at the slow corner without
wires, gives the figures below.

===================================  ==========  ==========
Item                                 Addition    Carry tree
===================================  ==========  ==========
Product to sum, ns                   3.91        2.80
Gates on the path                    35          16
Lane cell area, um2                  37,710      40,049
===================================  ==========  ==========

The kept nodes carry buffers out of synthesis, which the floorplan stage
removes with the others.

13.6  Solver multiplier sums
----------------------------

The carry tree is one adder module with a width parameter and a carry
input, and the lane sum is its 32-bit instance. The solver's multiplier
uses the same module for the sums of its second stage: the 13-bit lower
part and the 14-bit upper part for either carry. Written as additions,
these came out of synthesis as ripple chains, and the upper sum was about
2.8 ns of the routed solver paths from the half products into the
multiplier's own operands, which missed setup by up to 0.695 ns on about
720 endpoints. The MAC array uses it for three more sums: each lane's 26-bit
residual r - (sum >>> 7), the 36-bit sum across the lanes and the 40-bit
accumulator sum. Every width in use (14, 26, 32, 36 and 40 bits) is proven
equal to the addition with its carry by a SAT proof among the unit tests.
The multiplier alone, synthesized and timed at the slow corner without
wires, gives the figures below.

===================================  ==========  ==========
Item                                 Addition    Carry tree
===================================  ==========  ==========
Half product to result, ns           5.20        3.24
Cells on the path                    31          15
Multiplier cell area, um2            35,383      36,038
===================================  ==========  ==========

The delays are taken with the synthesis buffers removed, as for the lane.
Both paths then drive the result's carry select at a fanout near 30
without buffers, which is about 1.5 ns of either figure.

In the global route of commit f89af3c the residual and accumulator sums,
written as additions, were carry chains. The accumulator path ran 39 gates
from ``tree_sum[1]`` to bit 38 of an entry and missed setup by 1.122 ns,
and the error registers of the lanes missed by up to 1.10 ns. Both are carry
trees now. The whole block synthesized with the flow's settings and timed at
the slow corner with ideal clocks and without wire, its synthesis buffers
kept, gives the worst paths below. Gates are counted without buffers.

===================================  ==============  ==============
Worst path into                      Addition        Carry tree
===================================  ==============  ==============
Accumulator entry, ns / gates        9.51 / 43       3.53 / 16
Lane error register, ns / gates      9.57 / 41       5.25 / 23
===================================  ==============  ==============

The sum across the lanes (``tree_sum``) added the L products in turn, and
synthesis made a ripple chain of it, the worst path of the array. The
routed ECO of run edge-base left ``u_mac.tree_sum[30]`` as its worst
endpoint. Rows of 3:2 carry-save adders now take the products down to two
terms, which the 36-bit carry tree adds in the same cycle. Each row turns
every three terms into a sum word and a carry word and passes the others
on, so seven lanes take four rows (7, 5, 4, 3 and then 2 terms) and ten
lanes take five. The rows' outputs are kept through synthesis as the
carry tree's nodes are. The result is the same in every bit, because both
forms are exact modulo 2^36 and the sum of the products fits in 36 bits.
Timed as above, the worst path into ``tree_sum`` compares as below.

===================================  ==============  ==============
Worst path into                      Addition        Carry save
===================================  ==============  ==============
``tree_sum``, ns / gates             10.68 / 46      8.49 / 34
===================================  ==============  ==============

Synthesis buffers, most of them on kept words, are 33 of the 67 cells on
the new path and about 4.7 ns of its delay. The floorplan stage removes
them with the others.

13.7  Clock-pin slew
--------------------

The slew at every register clock pin is limited to 150 ps at the typical
corner, which the flow does not time. The tree stage holds the slow corner
to a tighter target instead, on placement parasitics. The ratio of the slow
to the typical slew is lowest where the wire sets the edge, because the
wire's capacitance grows only by 1.12 at the slow corner. The table gives
the ratio for the clock buffer alone, from its Liberty output transition at
an input slew of 19 ps and a load of 1.04 pF, and the lowest ratio measured
at both corners over the clock pins above 100 ps of the tree of commit
fa19f17.

==============================================  ========  ========  =====
Edge                                            Slow ps   Typ ps    Ratio
==============================================  ========  ========  =====
``sg13g2_buf_16`` output, rising                420       273       1.54
``sg13g2_buf_16`` output, falling               342       209       1.64
Leaf, placement parasitics                      270.3     239.7     1.13
Leaf, global route parasitics                   250.9     219.4     1.14
==============================================  ========  ========  =====

The leaves' ratio binds, so a target of 130 ps at the slow corner keeps the
typical corner at 115 ps on placement parasitics. The global route read one
leaf of the split tree 18% over its placement estimate (``u_mac.stage_valid[1]``,
116 ps to 137 ps at the typical corner), which gives at most 136 ps there.
The extracted layout reads long clock leaves lower still: the worst leaf of
commit fa19f17 read 266 ps at the typical corner on placement parasitics and
148 ps once routed. ``make clock-slew`` reads every register and SRAM clock
pin of the tree at the typical corner alone and fails on a pin over 150 ps,
and routing waits on it.

13.8  MAC issue control
-----------------------

The array issues a product in a cycle only when its operands are in the
windows. The first product of a group in phases 1 and 2 waits until both
windows hold the group's last equation, and in phase 3 the first product of
each step of four waits for the step's last sample word. In the global route
of commit f89af3c this test set the worst setup path of the block, -1.327 ns
from ``count`` into ``group_k``. It added ``group_k``, ``count`` and L - 1,
held the sum to the job's last equation or word, compared it with the
incremented fill count of a window and then drove ``group_k``, ``issuing``
and ``count``, 28 gates and three buffers in all.

The test now compares registers only. Its bounds are loaded from the values
that ``group_k`` and ``count`` take next, and each window's fill is taken one
stage ahead, from its fetch pipeline. The registers are listed below, with L
the lane count.

==================  ===========================================  ==========================================
Register            Value                                        Loaded
==================  ===========================================  ==========================================
``group_need``      min(group_k + L - 1, last equation)          At start and at the group's last product
``step_need``       min(group_k + count/4 + L - 1, last word)    As ``group_need``, and at every fourth
                                                                 product, one higher up to the last word
``symbol_present``  One past the last symbol in the window       Every cycle, from the fetch stage before
                                                                 the window's write
``word_present``    One past the last sample word in the window  As ``symbol_present``
``word_lead``       Window slot of the arriving word before the  Every cycle, from the fetch stage and the
                    window's shift                               next window base
``coeff_index``     Coefficient index of the product at          As ``count``, from the decode of the value
                    ``count``                                    that ``count`` takes next
==================  ===========================================  ==========================================

Another group follows while ``group_need`` is below the last equation. A
sample slot loads when ``word_lead`` equals its index plus the cycle's shift
in phase 3 (0, 1 or L - 4), which is a comparison with constants, so the
slots' clock gates no longer wait on a subtraction. The release of the
window in phases 1 and 2 needs no term, because no word arrives in its
cycle. A group's last word arrives before the group's first product issues,
and the next group's words are fetched only after the release. An
assertion in ``mac_array`` checks this in every bench run. The cycle
counts of section 6.1 are unchanged. Timed as the sums of section 13.6, the
paths of commit f89af3c and of the registered test compare as below.

==============================================  ==============  ==============
Worst path, ns / gates                          f89af3c         Registered
==============================================  ==============  ==============
``count`` through the ready test                6.56 / 32       3.70 / 15
Into ``group_k``                                6.55 / 30       4.17 / 25
Into ``issuing``                                6.57 / 32       4.15 / 21
Into the issue clock gate                       5.43 / 26       2.95 / 18
Into a sample slot's clock gate                 6.28 / 26       3.18 / 11
Into ``group_need`` or ``step_need``            (none)          4.54 / 23
Into ``word_lead``                              (none)          5.07 / 26
Into ``coefficient``                            5.77 / 24       6.07 / 27
==============================================  ==============  ==============

The worst path from ``count`` was then the issue stage's coefficient
select, which decoded ``count`` and picked one of 20 coefficients of 16 bits
in the same cycle. The global route of commit f89af3c read it at
-0.89 ns. The select now starts from ``coeff_index``, and the decode ends at
that register. An assertion in ``mac_array`` checks in every bench run that
``coeff_index`` equals the decode of ``count`` whenever a product issues.
Timed in the same way, the paths compare as below.

==============================================  ==============  ==============
Worst path, ns / gates                          Decoded         Registered
==============================================  ==============  ==============
Into ``coefficient``                            6.07 / 27       3.35 / 9
``count`` into ``coeff_index``                  (none)          4.79 / 26
==============================================  ==============  ==============

The new path into ``coefficient`` starts at ``phase_now``, which chooses
between the channel and the filter coefficients.

14  Mutant proofs
=================

The sign-off's mutant check left three mutants that no run of the
testbench catches. Each is proven to change no output with SymbiYosys in
prove mode, by k-induction on smtbmc with z3. Yices is not used, because
the installed version can pass a false property on wide sums, and the MAC
array's proof holds 36- and 40-bit sums and the solver's a 43-bit trace
sum. A miter holds the original
module and a second copy, which start from the same state and get the same
inputs. The core reset is asserted from the start until the first clock
edge, and it may be asserted again in any later cycle and for any length.
Every output and every register of the two copies is asserted equal, except
the registers that the mutation can change. For these the miter asserts the
only conditions in which they may differ, and those assertions are proven
with the rest. ``make prove-mutants`` runs the proofs and fails on a proof
that fails or ends undecided. Each proof has a time limit of at least three
times its run on an idle machine, and a proof that reaches its limit, or
that z3 leaves unknown, is reported as UNPROVEN and fails the target. ``make prove-mutants-fault`` raises the
packer's read limit from 7 to 8 bytes, which is not equivalent, and its proof
must end in a counterexample.

The mutants are given below as the mutant report of the RTL of commit
e464e39 lists them. The trellis has since gained the register stage of
commit bec8b54 (``alpha_held``), and the draw on that RTL no longer picks
``pass_seq.sv:277``, leaving the first two as survivors. The proofs are run
on the current RTL, and the proof of the third stands for the mutant as it
was drawn on the earlier RTL.

=========================  ================================================  ======================
Place                      Change                                            Proven at the ports of
=========================  ================================================  ======================
``soft_out.sv:127``        ``pack_rd_q1`` stuck at 1 in the occupancy sum    ``soft_out``
``chol_stream.sv:431``     stream A's ``active`` flag is never reset         ``chol_solver``
``pass_seq.sv:277``        ``remaining != 0`` stuck at 1 for ``proc_tsc``    ``pass_seq``, ``mac_array``, ``trellis``
=========================  ================================================  ======================

14.1  Results
-------------

The proofs gave the figures below. The depth is counted in formal steps,
two to a clock cycle.

====================  ============  ==========  ========  ====================  ================
Proof                 Depth, steps  Time, s     Limit, s  Registers held equal  Result
====================  ============  ==========  ========  ====================  ================
``soft_out``          20            6.4         300       29 of 29              PASS
``chol_solver``       8             532.7       1,800     252 of 259            PASS
``pass_seq``          8             1.6         120       49 of 50              PASS
``mac_array``         8             56.7        600       201 of 201            PASS
``trellis``           2             589.9       1,800     121 of 121            PASS
Packer fault          20            6.2         300       29 of 29              FAIL, step 19
====================  ============  ==========  ========  ====================  ================

The registers that a proof lets differ are stream A's flag, its operand
addresses and address step, the two issue address registers and the tap
register in the solver, and ``proc_tsc`` in the sequencer. Register arrays
count one register per word. The times are those of z3 on an idle
machine. All proofs together took 1,263 s in ``make prove-mutants`` on
three threads beside a flow run. On Yices the same proofs took 875 s. The packer fault fails in the base case
at step 19, where the copies' LLR SRAM 1 enables differ.

14.2  Stand-ins and environment
-------------------------------

Every proof runs in ``func`` mode (section 10). The clock gates follow the
kit cell, a latch that is open while the clock is low and an AND gate. The
SRAMs, the solver's multiplier and adder, the MAC lanes and the trellis's
add-compare-select cells are stand-ins. Their results are free in every step
but the same for both copies, and the proof asserts that both copies give
them the same inputs: the operands only with ``issue``, which loads the
units' operand registers, and the SRAM pins only with ``A_MEN``. A unit that
starts from the same state and sees the same inputs returns the same
results, so the stand-ins add no behaviour. They leave the arithmetic and
the SRAM contents out of the proofs, which no mutation touches.

The packer's proof takes its environment from sections 5.10 and 6.4. From
the cycle after ``pack_start`` until ``llr_last`` is accepted, no LLR is
written into LLR SRAM 1 and no other ``pack_start`` comes. The unit takes
the SRAM of an LLR from ``wr_sel`` one cycle after ``llr_in_valid``, and
``llr_ready`` is free. Without this assumption the mutant is not
equivalent. An LLR write into SRAM 1 blocks a read while a beat waits on a
stalled east port, and the original then reads a byte one cycle before the
mutant (counterexample at step 21 of a bounded run with free inputs). The
occupancy reaches the mutated condition only in that case, which the
sequencer's hold before the trellis of pass 1 rules out. Reachable states
of the original packer, as assertions, make the proof inductive: at most 4
bytes in assembly and 8 in all, bytes read equal to 4 per beat plus those in
flight, and no state with 7 bytes, a waiting beat and no read in the first
stage.

The solver's proof leaves all its inputs free. The mutant's flag of stream
A can stay set through a reset until the next restart. The restart then also
steps the mutant's operand addresses of stream A, which only the stream's
next task loads again, so they, the issue address registers and the tap
register may differ until then. The miter asserts that they are read in no
such cycle. The solver's own assertion on ``convert_done`` is left out of
the proof and is checked by the testbench.

The training code goes only to the MAC array and the trellis, so its proof
is made of three. The sequencer's proof asserts every output equal except
``proc_tsc``, and that ``proc_tsc`` differs only in cycles without
``mac_start`` and outside every trellis job, which runs from
``trellis_start`` until ``trellis_done``. It also asserts that the trellis is
never started in a job, and it assumes that the trellis raises done only in
a job. The MAC array's proof gives the copies codes that are equal in every
cycle of ``start`` and free in any other, and asserts every output equal.
The array's own assertions, on the word window and on ``coeff_index``, are
left out of the proof and are checked by the testbench. The word window's
assertion is not inductive at the proof's depth, so with it the induction
step fails while the base case passes.
The trellis's proof gives them codes that are equal from ``start`` until
``done``, assumes no start in a job, and asserts every output equal and done
only in a job. The symbol pipeline's states make it inductive: nothing is
held while the trellis is idle, and backward symbols pass down the pipeline
in falling k, down to 3. Forward symbols, and the forward-metric write one
cycle after stage 4, trail the read by their place in the pipeline, also
across the turn, where the read runs back from k = 147. The write is never
of a known symbol. These states make the trellis's own assertion of one
access per cycle on the forward-metric SRAMs inductive.

The trellis's proof is inductive in one step, so its depth is 2 steps, one
clock cycle. At 8 steps its base case did not end within 40 minutes, while
the induction step alone takes under 3 minutes.

14.3  What stays unproven
-------------------------

- The three proofs of the training code are joined by the argument above,
  each using the others' assertions as assumptions, and not by one run on
  the whole block, which was not attempted at full size.
- The packer's environment rests on the sequencer's hold (section 6.4). The
  testbench's stall runs exercise the hold, and no proof covers it.
- The proofs are of the RTL as Yosys reads it with ``read_slang``. The
  netlists are held to the RTL by the sign-off's equivalence check.
- The SRAM contents and the arithmetic of the stand-ins are outside the
  proofs.
