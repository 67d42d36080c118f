Coding
======

Each channel is coded in blocks of 256 samples. A block can be decoded alone:
the predictor and coder state restart at its first sample, and the block header
carries the parameters that coded it. The predictor and the coder follow the
lossless path of CCSDS 123.0-B-2 (sections 4.4 to 4.11 for prediction, 5.4.3.2
for the sample-adaptive coder), applied in one dimension to the samples of one
channel, as the predictor and entropy coder architecture documents apply them.
Where this chapter and the standard differ, this chapter holds.

Notation
--------

Sample i of a block (i = 0 to 255) is s_i, an unsigned 14-bit value, so the
dynamic range is D = 14, with smin = 0, smax = 2^14 - 1 and smid = 2^13. The
predictor order is TAPS (P below), 6 in this design.
Integer division rounds down (floor), also for negative values, and ``>>`` is an
arithmetic shift.

Fixed parameters
----------------

================================  ===========  =====================================================
Parameter                         Value        Reason
================================  ===========  =====================================================
weight resolution Omega           13           weights fit 16 bits, so each product of the dot
                                               product is 16 by 17 bits
register size R                   40           the high-resolution sum never exceeds 36 bits, so
                                               the modular wrap of the standard is the identity
weight exponent limits            vmin = -1,   the update scale rho stays between 0 and 4, so
                                  vmax = 3     every increment is a right shift
weight update interval t_inc      16           the scale reaches vmax after 64 samples, a quarter
                                               of a block
initial weights                   see below    the default weight initialisation of the standard
initial count exponent gamma0     1            a short block must adapt within a few samples
rescale counter size gamma*       6            the counter halves at 63, which tracks drifting
                                               statistics within a block of 255 coded samples
================================  ===========  =====================================================

The unary length limit Umax and the accumulator initialisation constant K are set
in the CODE register (8 to 32, reset 18, and 0 to 12, reset 4). Umax 18 keeps the
longest codeword (Umax + D = 32 bits) at half a word, and K 4 fits signals whose
mapped residuals are a few tens. Both are carried in every block header.

Prediction
----------

Sample 0 is not predicted. For i >= 1:

* Local sum: sigma_i = 4 s_(i-1).
* Central local difference: d_j = 4 (s_j - s_(j-1)) for j >= 1, and d_j = 0 for
  j < 1. Note that d_j is the local difference of sample j, available once s_j is
  known.
* Local difference vector: U_i = (d_(i-1), d_(i-2), ..., d_(i-P)). Entries with an
  index below 1 are 0, so sample i uses min(i - 1, P) local differences, all
  inside the block.
* Weight vector W_i = (w_i,1, ..., w_i,P), 16-bit signed, in -2^15 to 2^15 - 1.
* Predicted central local difference: dhat_i = W_i . U_i (the dot product).
* High-resolution predicted sample:
  sr_i = clip(dhat_i + 2^Omega (sigma_i - 4 smid) + 2^(Omega+2) smid + 2^(Omega+1),
  2^(Omega+2) smin, 2^(Omega+2) smax + 2^(Omega+1)).
* Double-resolution predicted sample: st_i = sr_i >> (Omega + 1).
* Predicted sample: sh_i = st_i >> 1.
* Prediction residual: delta_i = s_i - sh_i.

Initial weights, at i = 1: w_1,1 = 7 * 2^Omega / 8 = 7168, and w_1,j =
w_1,(j-1) / 8 for j > 1 (896, 112, 14, 1, 0).

Residual mapping
----------------

With theta_i = min(sh_i - smin, smax - sh_i), the mapped residual is

* abs(delta_i) + theta_i when abs(delta_i) > theta_i,
* 2 abs(delta_i) when 0 <= (-1)^st_i delta_i <= theta_i,
* 2 abs(delta_i) - 1 otherwise.

The mapped residual m_i lies in 0 to 2^14 - 1.

Weight update
-------------

After sample i (i >= 1) the weights are updated for sample i + 1.

* Error sign: e_i = 2 s_i - st_i, and g_i = +1 when e_i >= 0, else -1.
* Scaling exponent: rho_i = clip(vmin + (i - 1) / t_inc, vmin, vmax) + D - Omega,
  which lies in 0 to 4.
* Update: w_(i+1),j = clip(w_i,j + ((g_i u_i,j + 2^rho_i) >> (rho_i + 1)),
  -2^15, 2^15 - 1), with u_i,j the entries of U_i.

An entry u of 0 gives an increment of 0, so the weights of differences that do not
exist yet keep their initial values.

Because the clip of sr_i is monotonic, the error sign follows from the unclipped
sum: g_i = +1 exactly when dhat_i < 2^Omega d_i. The hardware uses this form, which
compares the dot product with a value known before the dot product is formed.

Sample-adaptive coder
---------------------

The coder keeps an accumulator A and a counter C per channel. At i = 1,
C = 2^gamma0 = 2 and A = ((3 * 2^(K+6) - 49) * C) / 2^7.

Coding parameter: k_i is the largest k in 0 to D - 2 = 12 with
C 2^k <= A + (49 C) / 2^7, and 0 when no k satisfies it.

Codeword of sample i:

* i = 0: the sample s_0 in 14 bits.
* i >= 1 with the page guard set (below): the sample s_i in 14 bits.
* otherwise, with u = m_i >> k_i: when u < Umax, u zeros, a one, and the k_i low
  bits of m_i; when u >= Umax, Umax zeros and m_i in 14 bits.

Bits are written most significant first. The longest codeword has Umax + 14 bits.

Statistics update after sample i (i >= 1), whatever its codeword was: when
C < 2^gamma* - 1 = 63, A = A + m_i and C = C + 1; otherwise
A = (A + m_i + 1) / 2 and C = (C + 1) / 2. A never exceeds 2^20.

Page guard
----------

A page holds 4096 bits. Before sample i (i >= 1) is coded, let b be the number of
payload bits of the block so far. The guard is set when
b + (Umax + 14) + 14 (255 - i) > 4096. Once set it stays set for the rest of the
block, because coding a sample raw leaves the sum unchanged. A decoder repeats
the test, and the payload never exceeds 4096 bits. The header's guard flag is 1
when the guard was set for any sample of the block.

Decoding
--------

A decoder reads s_0 from the first 14 bits, then for each i from 1 to 255 forms
sh_i, st_i, k_i and the guard exactly as above from the samples already decoded,
reads the codeword, recovers m_i and from it delta_i and s_i, and updates the
weights and statistics. The mapping is inverted with theta_i and the parity of
st_i: m_i > 2 theta_i gives abs(delta_i) = m_i - theta_i with the sign that keeps s_i
inside 0 to smax, otherwise an even m_i gives delta_i = (-1)^st_i m_i / 2 and an
odd one delta_i = -(-1)^st_i (m_i + 1) / 2.
