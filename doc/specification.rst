Spatial interference nuller specification
=========================================

The nuller sits between two front-end cards and the baseband card of the
radio unit. It takes sixteen antennas of 7.68 MS/s complex baseband, splits
each antenna into 32 overlapping bands, removes the dominant spatial
component from up to eight bands that carry narrowband interference, and
rebuilds the sixteen antennas for the baseband. It is one LFE5U-85F
(CABGA554, speed grade 7) with a 92.16 MHz core. Every stage is fixed
point, and the RTL matches the Python model in ``model/nuller`` bit for bit.
The model constants live in ``model/nuller/params.py``, and the RTL package
``rtl/nuller_pkg.sv`` is generated from that file.

This document fixes the sizes, the arithmetic and the timing rules. Pins,
registers and the SPI protocol are in the interface specification
(``doc/interface.rst``), clocks and resets in the clock and reset plan, and
the design review findings in the design review table.

Sizes and rates
---------------

Every figure below follows from the sample rate and the core clock.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Antenna sample rate
     - 7.68 MS/s
     - one sample every 12 core clocks at 92.16 MHz
   * - Link sample word
     - 12-bit I, 12-bit Q
     - 4 pairs x 368.64 Mb/s = 8 antennas x 7.68 MS/s x 24 bits
   * - Bits per data pair per core clock
     - 4
     - DDR at 184.32 MHz, geared x2 by IDDRX2F and ODDRX2F
   * - Bands K, hop M, prototype L
     - 32, 16, 128
     - 2x oversampled, four taps per polyphase branch
   * - Band spacing and band rate
     - 240 kHz, 0.48 MS/s
     - 7.68 MHz / 32, 7.68 MS/s / 16
   * - Hop
     - 192 core clocks, 2.083 us
     - 16 samples x 12 clocks
   * - Band samples per hop per 8-antenna bank
     - 256
     - 1.33 a clock, so each bank has two output lanes
   * - Covariance window, default
     - 480 hops (1 ms, 92,160 core clocks)
     - programmable from the shortest window to 4,095 hops
   * - Covariance updates
     - 1,088 a hop
     - 8 slots x 136 entries, 5.67 a clock, 522.2 M/s
   * - Covariance lanes
     - 6, one complex MAC each
     - 136 = 4 x 23 + 2 x 22, so a slot takes 23 clocks and eight take
       184 of the 192 clocks of a hop
   * - Covariance store
     - 6 banks x 3 EBR (512 x 36)
     - 2 x 8 x 136 = 2,176 words of 96 bits in 6 x 512 words of 108 bits
   * - Eigen clocks per hop
     - 128
     - 192 x 61.44 / 92.16
   * - One power iteration of one slot
     - 128 eigen clocks, one hop
     - 256 complex products on two complex MACs
   * - Capture
     - 2,048 samples of 16 antennas
     - 48 EBR in 2,048 x 9 mode, 432 bits a sample of which 384 hold I/Q

Numbers and rounding
--------------------

Every word is two's complement. A complex word holds its real part and then
its imaginary part, each of the stated width. Four operations appear
throughout, and the model implements each once in ``model/nuller/fixed.py``.

``rnd(v, s)``
  Round half up by ``s`` bits: ``(v + 2**(s-1)) >> s`` with an arithmetic
  shift, and ``v`` itself when ``s`` is 0. A negative ``s`` is an exact left
  shift by ``-s``.

``rnd_odd(v, s)``
  Halve with ties to the odd result when ``s`` is 1:
  ``(v >> 1) | (v & 1)``, the dropped bit ORed into the result's LSB. When
  ``s`` is 0 it is ``v``, and no other ``s`` is used. For example 5 becomes 3,
  7 becomes 3, -3 becomes -1 and 6 becomes 3.

``sat(v, n)``
  Clamp to the ``n``-bit signed range, ``-2**(n-1)`` to ``2**(n-1) - 1``.

``bitlen(v)``
  The number of bits of a non-negative integer, so ``bitlen(0) = 0`` and
  ``bitlen(2**k) = k + 1``.

Round half up adds a mean error of ``2**-(s+1)`` of the result's LSB when the
dropped bits are evenly spread. That is negligible for the wide shifts of
the datapath but a quarter of an LSB for a halving, which is why the
halvings round ties to odd. Ties to odd has the same error as ties to even
and needs no carry.

Products and sums are exact unless a rounding step is written. The complex
conjugate is written ``conj``. Rounding and saturation apply to the real
and imaginary parts separately.

Link format
-----------

Each front-end card sends eight antennas on four data pairs, a frame pair
and a clock pair. The clock runs at 184.32 MHz and the data at 368.64 Mb/s
DDR, with the clock edges centred in the data eyes. Every data pair carries
two antennas in each 48-bit sample period. Data pair ``p`` of card ``c``
carries antenna ``8c + 2p`` first and antenna ``8c + 2p + 1`` second. Each
antenna sends I[11:0] and then Q[11:0], most significant bit first.

The frame pair sends a 48-bit word in step with every sample period, most
significant bit first. The ordinary word is ``0xFFFFFF000000``. On the
first sample of every hop it is ``0xFFFFFFFF0000`` instead, the hop marker.
The two words have different weights, so no rotation of one equals the
other, and no non-trivial rotation of either equals itself. The receiver
finds the bit and word boundary by searching for a rotation that matches
one of them. A sample period whose frame word is neither is a frame error.
The front-end cards place the hop marker on the same sample, so it numbers
every sample with a hop index from 0 to 15 that both cards share.

The baseband link uses the same format on eight data pairs, data pair ``p``
carrying antennas ``2p`` and ``2p + 1``, with its own frame and clock pair.
Its hop marker sits on the output sample that corresponds to the input
sample that carried the input marker, so the latency can be read at the
baseband in whole samples. In pattern mode a link carries the test pattern
of the link training section instead of this format.

Hop indexing and the elastic buffer
-----------------------------------

Each receiver writes a sample into one of 16 slots of a dual-clock elastic
buffer, named by the sample's hop index and not by its arrival order. The
core reads slot ``i`` at a fixed time, eight samples after card A's marker
would write slot 0, so either card may lead or lag by up to six samples of
skew and wander. The other two samples of the sixteen are a guard band that
lets the synchronized write index be checked. A read that finds the
synchronized write index outside the allowed window is a slip. It marks the
link invalid and starts a relock. The tolerated skew and the details of the
check are in the interface specification.

At core reset the core aligns its hop counter once. Alignment waits until
the A-to-B offset register holds a calibrated value. With card A locked it
aligns to card A. With only card B locked it aligns to card B's marker
shifted by the calibrated offset, which is the arrival time of B's marker
minus that of A's in core clocks. The receiver measures the offset whenever
both cards are locked and reports it, so the management processor can
store it once and load it after every power-up. After alignment a link that
drops and relocks writes the same indices into the same slots and is read
at the same time, so its latency does not change. A core reset keeps the
sample mapping and can move the output phase by at most one core clock plus
the error in the calibrated offset.

The core numbers its hops from 0 at alignment. Hop ``h`` holds the samples
with indices ``16h`` to ``16h + 15`` in that numbering, and sample ``16h``
carried the hop marker. The model works in this numbering. The hop number is
32 bits wide and follows hop ``2**32 - 1`` with hop 8, about 2 hours 29
minutes after alignment, because hops 0 to 7 stand for the start after
alignment (empty filter history, window 0). The low three bits stay in
sequence, so every double buffer and ring keeps its order.

Antenna validity
----------------

The valid mask of hop ``h``, ``mask[h]``, has one bit per antenna. An
antenna is valid in hop ``h`` when its card's link was locked and valid at
the start of hop ``h``, its bit in the antenna enable register is set and
its data pair is not held invalid by a failed training (see Link training
and test modes). The mask is sampled once per hop, at the hop boundary.
After an alignment both cards are invalid in hops 0 and 1 and valid from
hop 2, because a card's link supervisor is ready only after seventeen
in-window reads.

An invalid antenna's input samples are replaced by zero for the whole hop,
and its band samples of that hop are replaced by zero at the analysis bank
output, so it drops out of the energy sum and the covariance at once. It is
also zero at the projection output and so at the baseband pins. A card
whose clock stops is detected within a few microseconds, and its antennas
are invalid from the next hop boundary.

The window mask of covariance window ``k`` is the AND of ``mask[h]`` over
every hop of the window. An antenna that is invalid for any hop of a window
is excluded from that window's solve.

Analysis filter bank
--------------------

The prototype ``h`` is a real, symmetric lowpass of 128 taps for the
2x-oversampled 32-band bank. ``scripts/gen_prototype.py`` designs it in
floating point and writes its quantized form, ``ha[l] = round(h[l] * 2**19)``
as 18-bit signed integers, to ``model/nuller/prototype.py`` and
``rtl/gen/prototype.svh``. The synthesis bank uses the same coefficients.
The script keeps three designs and states the method and the figures of
each. The banks use design 2, which gives up exact reconstruction for deep
images. When a flagged band is changed, the images that the bank leaves two
and more band spacings from its content no longer cancel, and the exactly
reconstructing design 1 leaves them only 50.8 dB down (see the performance
section). Design 2 holds them 76.4 dB down at the cost of the
small reconstruction error below.

The reconstruction budget holds for the quantized taps. The integer gain of
output phase ``c`` is ``sum(ha[c + 16i]**2 for i in 0..7) / 2**33``, the
gain error is the largest deviation of the bank's summed channel response
from one over frequency, and the image and alias are against the tone that
causes them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Design 2
   * - Integer gain of every output phase
     - within 1 +- 3.2e-4 (-70 dB)
     - 0.999853 to 1.000124
   * - Gain error with nothing flagged
     - below -65 dB
     - -68.7 dB
   * - Alias with nothing flagged
     - below -75 dB
     - -77.7 dB
   * - Image two or more spacings away of a tone within half a spacing of a
       flagged band's centre
     - below -75 dB
     - -76.4 dB
   * - Bit-exact cascade error, broadband at -15 dBFS rms
     - below -70 dB
     - -89.6 dB

The prototype's response is 3.0 dB down at half a band spacing, 30.8 dB at
one spacing and at least 73 dB from 1.5 to 2.5 and from 3.5 to 4.5 spacings,
where images land. Near three spacings it is only 37.9 dB down, which no
image reaches. A tone there leaks into the band at that level, so an
interferer more than about 48 dB above the noise also flags the bands three
spacings away.

For every antenna and every hop ``m`` the analysis bank forms the windowed
and folded vector, for ``r = 0`` to ``31``::

   w[r] = sat(rnd(sum(ha[r + 32p] * x[16m + 15 - r - 32p] for p in 0..3), 11), 18)

where ``x`` is the antenna's 12-bit complex input and samples before hop 0
are zero. It then applies the transform below to ``w``, and output ``k`` of
the transform is the band sample ``X[m][k]`` of band ``k``, 18-bit complex.
Band ``k`` is centred at ``k x 240 kHz``, with bands 17 to 31 standing for
the negative frequencies. With a full-scale complex tone at a band centre
the band sample has a magnitude of 8 x 2047 x H(0), 65,403 for design 2,
whose gain at DC is 3.994, of the 131,071 range. A prototype with unit
reconstruction gain keeps ``sum(h**2) = 1/2`` and so a gain at DC near 4.
The window sums stay below 92,600 for any 12-bit input, and their complex
magnitude below 131,000, so neither they nor the analysis transform can
saturate.

The usual phase term ``(-1)**(k m)`` of a modulated bank is left out of
both banks. It cancels between analysis and synthesis, and every stage in
between is invariant to a common phase on a band vector.

Transform
---------

Both banks use the same 32-point radix-2 decimation-in-frequency transform
with a positive exponent, ``X[k] = sum(w[r] * exp(+2j pi k r / 32))``,
scaled by a halving in selected stages. The analysis bank halves in all five
stages, which gives the sum divided by 32. The synthesis bank halves only in
stages 3 and 4, a division by 4, which keeps the first three stages at full
precision. The transform output stays below 24,000 for a -3 dBFS broadband
signal. Every halving rounds ties to odd. With round half up each halving
biased its outputs by a quarter of an LSB, and the ten halvings of the two
banks together showed as a mean error at the output once any band was
changed. Twiddle ``j`` is
``T[j] = (round(cos(2 pi j / 32) * 2**16), round(sin(2 pi j / 32) * 2**16))``
for ``j = 0`` to ``15``, 18-bit signed. The data ``d`` starts in natural
order, and five stages ``s = 0`` to ``4`` follow, each with span
``n = 16 >> s``. For every block base ``b`` (a multiple of ``2n``) and every
``i`` from 0 to ``n - 1``, with ``a = d[b + i]``, ``c = d[b + n + i]`` and
twiddle ``T[i << s]``::

   d[b + i]     = sat(rnd_odd(a + c, h), 18)
   t            = sat(rnd_odd(a - c, h), 18)
   d[b + n + i] = sat(rnd(t * T[i << s], 16), 18)

where ``h`` is 1 in a halving stage and 0 otherwise (``rnd_odd(v, 0) = v``).
The halving stages are ``ANALYSIS_HALVING`` and ``SYNTHESIS_HALVING`` in the
model constants, bit ``s`` standing for stage ``s``.

The complex product is ``(tr Tr - ti Ti) + j (tr Ti + ti Tr)`` before
rounding. The output is in bit-reversed order, so the result for ``k`` is
``d[bitrev5(k)]``. The RTL may skip the multiplier for the trivial twiddles
only where the result is the same.

Synthesis filter bank
---------------------

Every hop, each antenna's 32 band samples ``Y[m][k]`` after the projection
go through the same transform, giving ``Z[m]``. The transform output is
rotated by one place, ``z[m][t] = Z[m][(t + 1) mod 32]``, which puts the
reconstruction delay at 127 samples. The overlap-add forms each output
sample from the last eight hops, for ``q = 0`` to ``15``::

   acc = sum(ha[16j + q] * z[m - j][(16j + q) mod 32] for j in 0..7)
   y[16m + 15 + q] = sat(rnd(acc, 20), 12)

Hops before hop 0 contribute zero. With these scalings the gain from
``x`` to ``y`` is one, and ``y[n]`` reproduces ``x[n - 127]`` within the
reconstruction budget of the analysis filter bank section. Output sample
``y[16m + 15]`` carries the baseband hop marker.

Corner turns
------------

Both corner turns hold a hop of band samples, 16 antennas by 32 bands of 36
bits, and are double buffered by hop parity. The first, on the left, is
written antenna-major by the two analysis banks and read as 16-antenna band
vectors by the energy detector, the covariance accumulator and the
projection, each on its own fixed schedule. No reader may read a half after
the writer has begun to rewrite it, and the testbench asserts this. The
second, on the right, is written by band from the projection and read
antenna-major by the two synthesis banks. The corner turns change no value.

Energy detector and band flagger
--------------------------------

For every hop the detector sums the band power over the sixteen antennas.
Invalid antennas are already zero, so the sum is over the valid ones::

   p[h][b] = sum(Xr**2 + Xi**2 over the 16 antennas)      (39 bits)

The slot assignment that takes effect at the start of covariance window
``k + 1`` is decided from the energies of the window-length run of hops that
ends two hops before that window starts::

   E[b] = sum(p[h][b] for h in (k+1)W - 2 - W .. (k+1)W - 3)

Hops before hop 0 contribute zero. The decision starts 391 clocks before
the boundary, in the clock after the last energy of the run is summed, and
its result is ready 50 clocks before the boundary. The two-hop lead delays
a flag by no more than 4.2 us. When the window length changes, the run for
window ``k + 1`` starts two hops before window ``k`` and ends three hops before
window ``k + 1``, so it is as long as window ``k``. Window 0 starts at hop 0
and is decided in the same way from all-zero energies, so only forced bands
hold slots in it. The floor is an order statistic of the 32 energies.
With the floor rank ``r`` from the register file (1 to 32, default 16), the
floor ``F`` is the ``r``-th smallest, counting equal values in band order.
The default puts the floor on the median band. The LTE carrier fills about
19 of the 32 bands, so the median lands inside the carrier whenever one is
present, and a strong wanted carrier does not flag itself. A floor on the
fourth smallest band, outside the carrier, flagged carrier bands from about
9.5 dB per-band SNR upward in the full-size performance run and cost up to
2.66 dB of wanted signal.
A band is a candidate when::

   flagged before and 16 E[b] > F * T_off,   or
   not flagged before and 16 E[b] > F * T_on

where ``T_on`` and ``T_off`` are 16-bit register values with four fraction
bits (defaults 160 and 64, 10 dB and 6 dB). A band with its force-off bit
set is never a candidate. A band with its force-on bit set always is, and
force-off wins if both bits are set. "Flagged before" means the band was a
candidate at the previous decision.

Candidates are ranked by forced on first, then by holding a slot in the
current window, then by energy, largest first, then by band number,
smallest first. The first eight hold slots in window ``k + 1``. A band that
keeps a slot keeps the same slot number, and the others take the free slots
in ascending slot order, in rank order. Every candidate beyond the eighth
is reported in the unslotted-band register and counted, and it can raise
the interrupt and trigger the capture. It is not nulled. A slot is new in
window ``k + 1`` when it holds a band that it did not hold in window ``k``.
Slot assignments change only at window boundaries. A decision that is not
finished at a window boundary leaves the slot table and the flagged and
unslotted bands as they were, with no slot new, and increments the
late-solve counter, but with the window lengths that the register file
accepts every decision finishes in the two hops before its boundary.

Covariance accumulator
----------------------

For every slot ``s`` holding band ``b`` the accumulator keeps the upper
triangle of the Hermitian covariance of the band vectors ``x = X[h][b]``
with exponential forgetting. In every hop ``h`` of a window in which the
slot is used, each entry ``(i, j)``, ``0 <= i <= j <= 15``, becomes::

   R[i][j] <- R[i][j] - (R[i][j] >>> f) + x[i] * conj(x[j])

The product has real part ``xi_r xj_r + xi_i xj_i`` and imaginary part
``xi_i xj_r - xi_r xj_i``, each exact in 37 bits. ``>>>`` is an arithmetic
shift, a floor, applied to the real and imaginary parts separately, and
each part is a 48-bit two's complement accumulator. Entry ``(i, j)`` is
number ``e = i * 16 - i * (i - 1) / 2 + (j - i)`` of the slot. The
covariance of window ``k`` is the store's value after the last hop of
window ``k``. It is the one that is read out, solved and applied from
window ``k + 2``, as before.

The shift ``f`` is FORGET_SHIFT, sampled at the window boundary like the
window length, so a new value takes effect at the next window boundary.
It may be 1 to 11, and the register file rejects any other value. A new
value needs no fresh start, because the solver scales every slot by its
largest diagonal entry. The reset value is 9, which gives a time constant
of ``2**9 = 512`` hops (1.07 ms), close to the 480-hop (1 ms) default
window, so the covariance averages about as much noise as the block window
of the first release did. The performance bars are measured at this value.

Snapshot and double buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The store is double buffered by window parity, and the window of parity
``p`` writes the half of parity ``p``. In the first hop of a window, the
touch of each entry reads the half of the window that has just ended and
writes its own half. Every later hop reads and writes its own half. The
finished half is therefore frozen for the whole of the next window and is
read out unchanged. The read and write addresses of one touch differ only
in the parity bit. A slot that is not used in a window is not touched,
and its entries in that window's half are left as they were.

Fresh start
~~~~~~~~~~~

Nothing else clears an entry. A used slot is fresh in window ``k + 1``
when:

- it holds a band that it did not hold in window ``k``, which covers a
  slot reassigned to another band and a slot that was unused in window
  ``k``, or
- the valid mask of the first hop of window ``k + 1`` contains an antenna
  that the window mask of window ``k`` excluded (an antenna returned or
  was enabled), which makes every used slot fresh, or
- window ``k + 1`` is the first window after alignment. The window mask
  before it counts as empty, so this is the second rule, and the slot
  table is empty before it, so every used slot is also new.

The first touch of a fresh slot writes ``x x^H`` without reading. A slot
that is fresh is exactly a new slot in the sense of the detector, unless
the second rule alone made it fresh. An antenna that drops out needs no
fresh start, because the window mask removes its row and column, and the
other antennas keep a continuous history. An eigen reset does not touch the
covariance. A decision that is late leaves the slot table with no slot
new, so only the second rule can make a slot fresh at that boundary.

The detector's ranking puts slot holders before every other unforced
candidate and a band keeps its slot number while it holds a slot, so a
band that stays flagged is never moved to another slot and never loses its
history or its null. If it moved, the slot it left would pass it through
until a vector computed for it arrived, and the new slot would start fresh,
for two windows (about 2 ms) although the band stayed flagged.

Range
~~~~~

A product part ``p`` lies from ``-2**35`` to ``2**35``. The largest is the
diagonal of a band sample at ``(-2**17, -2**17)``. With ``R = q 2**f + r``,
``0 <= r < 2**f``, one update gives ``q (2**f - 1) + r + p``, so::

   -2**(35 + f) <= R <= (2**35 + 1) 2**f - 1

holds for every part once it holds, and a fresh start begins inside it.
For ``f = 11`` the upper bound is ``2**46 + 2047``, inside the 48-bit range.
For ``f = 12`` it is ``2**47 + 4095``, and a constant full-scale diagonal
reaches ``2**47`` after about 25 time constants (101,722 hops), which wraps. That is why
11 is the largest shift. A change of FORGET_SHIFT cannot overflow either.
A larger shift raises the bound. After a smaller one, a part above the new
bound has ``q >= 2**35 + 1 > p`` and falls every hop until it is inside.

Bias and silence
~~~~~~~~~~~~~~~~

The gain of the recursion is ``2**f``. With the floor, a part settles in
``[2**f p, 2**f p + 2**f - 1]`` for a constant product ``p``, and for a
varying one it settles about ``2**(f - 1)`` above ``2**f`` times the mean
product, which is half an LSB of a product on every part of every entry.
That bias is a fixed matrix added to the covariance. It moves the
suppression of a 30 dB interferer below 25 dB only when the interferer is
under about 7 LSB squared per antenna in its band, far below any level the
detector flags.

With a zero input a positive part below ``2**f`` never decays, because its
shift is zero, and a negative part rises by one a hop until it reaches
zero. An antenna that goes silent therefore keeps a residue of up to
``2**f - 1`` in the positive parts of its row and column. That only
matters while it is valid and silent. An invalid antenna is removed by the
window mask.

Timing of the null
~~~~~~~~~~~~~~~~~~

After ``n`` hops, the weight of an earlier covariance in the store is
``(1 - 2**-f)**n``, about ``exp(-n / 2**f)``. An interferer that changes
direction at the start of window ``k`` in a band that stays flagged, with
the same power and ``|a^H b|**2 = 0.5`` between the two directions, leaves
the old direction with a weight of 0.39, 0.15 and 0.06 at the ends of
windows ``k``, ``k + 1`` and ``k + 2`` at ``f = 9`` and ``W = 480``. The
vectors of those windows suppress the new direction by about 11, 21 and
30 dB, so the band is nulled to 25 dB from window ``k + 4`` (4 to 5 ms
after the change). The block window of the first release nulled it from
window ``k + 2`` (2 to 3 ms). No requirement bounds this delay, and the
performance record gives the model's figure.

A fresh slot holds only the hops since its fresh start, so a new band or a
reassigned slot is nulled from the first hand-over of vectors computed for
it, two windows after it was assigned (three for a band that holds a slot
from window 0, because window 0 has no antenna valid throughout), as with
the block window. A card
that is lost at hop 200 of window ``k`` and returns at hop 100 of window
``k + 1`` makes every used slot fresh at window ``k + 2``, the first window
whose mask holds it again, and its antennas are nulled from window
``k + 4``. The other card keeps its null throughout, because the loss makes
nothing fresh.

Store layout
~~~~~~~~~~~~

The six lanes take the entries of a slot in a fixed order: lane ``n``
takes the entries ``e`` with ``e mod 6 = n``, so lanes 0 to 3 take 23
entries and lanes 4 and 5 take 22, and each lane owns one bank. Entry ``e``
of slot ``s`` in the half of window parity ``p`` is word
``256 p + 32 s + floor(e / 6)`` of bank ``e mod 6``. A slot's entries are
touched once a hop, 192 clocks apart, so the read-modify-write pipeline
needs no forwarding however deep it is. The finished half is read out in
the eight idle clocks of each hop, one word per bank per idle clock, which
takes 23 hops, and goes to the eigen domain with the window number, the
slot bands and the window mask.

Eigen solver
------------

The solver runs at 61.44 MHz and works on one slot at a time. For slot
``s`` of window ``k`` with window mask ``V`` it takes the following steps.

1. Masking. Entries in the row or column of an antenna outside ``V`` are
   treated as zero.
2. Scaling. ``D`` is the largest diagonal entry (real part), with
   ``j*`` the smallest antenna index that holds it. If ``D`` is zero the
   slot has no valid vector and is marked new, and the solve ends. Else
   ``e = max(0, bitlen(D) - 17)`` and every entry becomes an 18-bit
   mantissa ``A[i][j] = sat(rnd(R[i][j], e), 18)``, with
   ``A[j][i] = conj(A[i][j])`` below the diagonal. The conjugate is exact,
   so an imaginary part of ``-2**17`` is ``+2**17`` below the diagonal. The
   solver forms those products from the stored upper entry with the sign
   of the imaginary terms swapped rather than negating it in 18 bits.
3. Start. If the slot is not new and its previous vector is valid, the
   start vector is the previous vector with components outside ``V`` set to
   zero. If that is all zero, or the slot is new, the start vector is
   column ``j*`` of ``A``.
4. Iteration, repeated ``N`` times (the iteration count, 1 to 15, default
   4). ``u = A v`` exactly, with 41-bit components. With
   ``mx`` the largest ``|ur|`` or ``|ui|`` over all components, a zero
   ``mx`` means no valid vector: the slot is marked new and the solve ends.
   Else ``f = bitlen(mx) - 17`` and ``v = sat(rnd(u, f), 18)``, so the
   largest part has 17 magnitude bits.
5. Normalization. ``n2 = sum(vr**2 + vi**2)``, ``q = isqrt(n2)`` (the
   integer square root, rounded down), ``g = floor(2**33 / q)`` and the
   output vector is ``sat(rnd(v * g, 16), 18)``, unit norm with 17
   fraction bits.

The result carries the band number, the window number and the window mask
``V``. A slot marked new in the solver starts from its largest-diagonal
column in the next window, whatever its assignment. An eigen reset marks
every slot new and drops every vector.

Hand-over timing
----------------

The vectors computed from window ``k`` are applied from the first hop of
window ``k + 2`` to the last hop of window ``k + 2``. The covariance of
window ``k`` is read out during window ``k + 1`` and the solve finishes in
it, so the switch point does not depend on any crossing delay. The shortest
window the register file accepts for ``N`` iterations is::

   Wmin(N) = 23 + 8 (N + 1) + 4 hops

which is 23 hops of readout, eight slots of ``N`` iterations and one hop of
scaling and normalization each, and four hops of margin that keep the
in-time decision independent of synchronizer delay. The default
``Wmin(4) = 67`` hops. A solve that is not finished in time keeps the old
vectors and increments the late-solve counter. With ``W >= Wmin(N)`` it
cannot happen, and the testbench checks that the counter stays at zero.

A window-length or iteration write takes effect at the next window boundary.
Window ``k`` then covers the hops from its start for the length in force at
its start. The solve of window ``k`` runs during window ``k + 1`` and uses
the iteration count in force for window ``k + 1``. The register file only
accepts pairs with ``W >= Wmin(N)``, so a solve can be late only when a
window starts with a pair outside that rule. The late result is dropped,
and window ``k + 2`` keeps the vector set of window ``k + 1``.

Projection
----------

For every hop ``h`` in window ``k + 2`` and every slot ``s``, the projection
nulls band ``b``, the band held by slot ``s`` in window ``k + 2``, when the
slot's vector from window ``k`` is valid and was computed for band ``b``.
Every other band passes through unchanged. A band whose slot holds another
band's vector therefore passes through until its own vector arrives.

For a band being nulled, with vector ``v`` (mask ``V``), the hop's mask
``mask[h]`` and band vector ``x``:

1. ``v'[i] = v[i]`` if antenna ``i`` is valid in ``mask[h]``, else 0.
2. If ``mask[h] = V`` then ``c = 2**17``. Otherwise
   ``n2 = sum(|v'[i]|**2)``, the band passes through if ``n2 < 2**30``, and
   else ``c = floor(2**51 / n2)``, which rescales ``v'`` to unit norm.
3. ``s1 = rnd(sum(conj(v'[i]) * x[i]), 17)``, up to 21 bits.
4. ``s = sat(rnd(s1 * c, 19), 18)``, in units of four band LSBs.
5. ``y[i] = sat(x[i] - rnd(v'[i] * s, 15), 18)`` for valid antennas, and
   ``y[i] = 0`` for invalid ones.

With ``c = 2**17`` step 4 is ``s = sat(rnd(s1, 2), 18)``. The testbench
checks that every invalid antenna is zero at the projection output.

Step 4 is the one round-half-up step that drops few bits. With
``c = 2**17`` it biases each part of ``s`` by 1/8 of its LSB, so a nulled
band's samples carry a constant error of ``-v'[i] (1 + j) / 2**18`` band LSBs
on antenna ``i``, at most 0.71. That error sits at the band's centre
frequency, and the output offset paragraph of the performance section
gives its size at the output.

Output rounding and transmit
----------------------------

The synthesis output is 12-bit, rounded half up and saturated as given
above. The 20 dropped bits leave a mean error of ``2**-21`` LSB, so round
half up is kept here. The transmitter sends it in the link format with the
hop marker on ``y[16m + 15]`` and forwards its clock centred in the data
eye.

Latency
-------

The pin-to-pin latency is fixed at 200 samples, 2,400 core clocks or
26.04 us, from the first bit of an input sample at the front-end pins to
the first bit of the output sample that reproduces it at the baseband pins.
It is the same on all sixteen antennas. Because the front-end clocks wander
against the core, the figure measured at the pins is 2,400 core clocks plus
the card's phase against the core clock, which is less than one core clock,
less the one core clock that the marker's synchronizer may or may not take
when the core aligns. It therefore lies between 2,399 and 2,401 core clocks.
It never changes after a link relock, because a relock does not realign the
core. A core reset realigns it and can move it by that one core clock plus
the error in the calibrated A-to-B offset, never by a sample.

.. list-table::
   :header-rows: 1

   * - Stage
     - Samples
     - Time
   * - Receive and read point eight samples behind the marker
     - 8
     - 1.04 us
   * - Prototype delay
     - 127
     - 16.54 us
   * - Analysis transform, projection and synthesis, one hop each
     - 48
     - 6.25 us
   * - Stage offsets, receive and transmit pipelines, padding
     - 17
     - 2.21 us
   * - Total
     - 200
     - 26.04 us

The RTL pads its transmit path so that the total is exact. A longer
prototype costs one hop (16 samples, 2.08 us) for every extra 16 taps. At
144 taps the latency would be 216 samples (28.13 us, 1.87 us inside the
30 us limit), and at 160 taps 232 samples (30.21 us) would exceed it.

Capture
-------

The capture stores 2,048 consecutive samples of all sixteen antennas,
either the input samples after the validity zeroing or the output samples
``y``, as selected in the capture control register. A programmable
pre-trigger count ``P`` (0 to 2,047) puts the trigger sample at position
``P``. The trigger is a register write, the trig_in pin, a new flagged band
or an unslotted band, each enabled separately. The capture status register
reports the sample number of the trigger in the core numbering, so the
contents can be checked against the model. Capture memory is read by
address once the capture has stopped.

Link training and test modes
----------------------------

From release 3.0 each front-end card finds its own sample point on every
pair, and both ends of every link can be tested bit by bit. Every data and
frame input of both cards passes a DELAYF that the card's trainer can
move, the core holds a committed delay and bit lag for each pair, and
either end can be switched to a test pattern. A link whose delays are at
their load values and whose lags are zero captures exactly as in release
2.0, and the live link format, the latency and the relock rule are
unchanged.

Test pattern
~~~~~~~~~~~~

The pattern is PRBS-7, ``x**7 + x**6 + 1``, so ``s[n] = s[n-7] XOR
s[n-6]``. The generator starts from all ones (0x7F) after its reset and
sends each new ``s[n]`` as it forms it, so the sequence begins
``00000010 00001100 00101000 11110010`` and repeats every 127 bits. In
pattern mode a transmitter puts the same bit on all of its pairs at the
same time, the four data pairs and the frame pair of a front-end card or
the nine pairs of the baseband link, and its clock keeps running. PRBS-7
never holds more than seven equal bits in a row, so it never matches a
frame word and a receiver cannot lock on it.

The baseband transmitter sends the pattern while BB_PATTERN is set. It
switches between data and pattern at a word boundary, and its framing
counter keeps running, so normal data comes back on the right hop index
and at the same latency when the bit is cleared. Its generator is reset by
the device reset only and runs all the time. The front-end cards are
switched to their pattern through their own control path, which this
design does not drive.

Checker
~~~~~~~

Each pair of both receivers has a checker in its rx domain. The RTL takes
four bits a clock, oldest (Q0) first, and the definition below is bit by
bit, as the model implements it.

A received bit ``r[n]`` is a self-sync mismatch when ``r[n] != r[n-6] XOR
r[n-7]``, or when ``r[n]`` and the seven bits before it are all 0. The
second rule is needed because a stream of zeros meets the recurrence, so a
pair stuck low would look like a clean pattern, and PRBS-7 never holds more
than six zeros in a row. The test needs seven earlier bits, so it applies
from the eighth bit after the checker's reset, which is the rx reset. The
checker has two modes:

SEARCH, after reset
  Every self-sync mismatch counts one error. After 32 bits in a row
  without a mismatch the checker loads its reference from the last seven
  received bits and enters LOCKED.

LOCKED
  The reference runs on alone. The expected bit is ``e[n] = ref[n-6] XOR
  ref[n-7]``, the reference shifts in ``e[n]`` rather than ``r[n]``, and
  every ``r[n] != e[n]`` counts one error. Bits are grouped in blocks of
  32 (eight rx clocks) counted from the entry into LOCKED, and a block
  with eight or more errors returns the checker to SEARCH at its end, with
  its run of good bits at zero.

For the four bits it took in clock ``k``, the checker gives in clock
``k + 1`` the number of self-sync mismatches, which the scan uses, and the
number of errors, which the error-rate counters use. An isolated bit error
(no other within seven bits) counts exactly one error in LOCKED. In SEARCH
it gives three mismatches, at its own bit and at the two later bits whose
test uses it, and more when the flipped bit joins two runs of zeros into
one of eight or more.

Delay line
~~~~~~~~~~

Every data and frame input has a DELAYF with DEL_MODE ``USER_DEFINED`` and
DEL_VALUE set to the card's load value, 11 taps on card A and 29 on card
B. These are release 2.0's DELAYG tap counts, derived in the link I/O
document. The delay has 128 taps, 0 to 127. LOADN low loads DEL_VALUE, and
a move changes the delay by one tap on the falling edge of MOVE, up when
DIRECTION is 0 and down when it is 1. The trainer sets DIRECTION one clock
before it raises MOVE, holds MOVE high for exactly one rx clock and keeps
DIRECTION until the clock after MOVE falls, so each pair moves at most
once every two rx clocks. All five pairs of a card can move in the same
clock. The trainer counts every pair's tap itself and leaves CFLAG
unconnected.

The ports and their behaviour are those of Lattice's simulation model of
the ECP5 DELAYF, which uses 25 ps a tap. The ECP5 and ECP5-5G High-Speed
I/O Interface technical note (version 1.3) gives the receive structure and
its timing (section 2, External Interface Description, and section 5.13.2),
but its description of the input delay cells was not among the pages we
could read, and no ECP5 document we read gives the step. The nominal step
of 25 ps is therefore assumed. With it the range is 127 steps, 3.175 ns or
1.17 unit intervals, and a unit interval is 108.5 taps. The decision
measures the unit interval in taps where it can and uses the nominal step
only where it cannot.

Scan
~~~~

A training start runs one scan of a card, with all five pairs together.

1. LOADN puts every pair at the load value, and load-value moves down
   bring all five to tap 0.
2. At each tap ``t`` from 0 to 127 the trainer waits 8 rx clocks for the
   delay to settle, then counts each pair's self-sync mismatches over
   1,024 bits (256 rx clocks). Bit ``t`` of pair ``p``'s map, ``good[p][t]``,
   is 1 when the count is 0. After every tap but the last, all five pairs
   move up one tap.
3. The decision below runs in the rx domain on the five maps.
4. If the frame pair failed, every pair moves back to its committed delay.
   Otherwise every passing pair moves to its kept point and every failing
   data pair to its committed delay.
5. If the frame pair passed, the trainer waits 8 clocks and measures the
   lags over 1,024 bits. A data pair with no lag fails and moves back to
   its committed delay.
6. The result goes to the core.

The time follows from these steps. Pairs move in parallel, so a return or
a move to the kept points takes at most 127 moves.

.. list-table::
   :header-rows: 1

   * - Step
     - rx clocks
   * - Load, then down to tap 0
     - 1 + 22 (card A) or 1 + 58 (card B)
   * - 128 taps of 8 settling and 256 counting clocks
     - 33,792
   * - 127 moves up
     - 254
   * - Decision
     - at most 2,000
   * - Moves to the kept points and committed delays
     - at most 254
   * - Settling and lag window
     - 264
   * - Return of data pairs without a lag
     - at most 254
   * - Total, card B
     - at most 36,877 (400.1 us)

A scan therefore ends within about 0.4 ms of the start, well under 1 ms.
Without the decision and the two worst-case moves a scan takes 34,369 rx
clocks on card B (372.9 us). Over the 2,449 maps of the
``link_train_decision`` unit testbench the longest decision took 1,341
clocks (commit d61bd14, ``make release``).

In the full-length run of the same release both cards are started by one
write, and the testbench polls TRAIN_STATUS with 1 us between reads. It
found busy clear 394 us after the write on card A and 433 us after it on
card B. Card B is polled only after card A's result has been read, so its
figure includes that wait and is an upper bound on its scan.

Decision
~~~~~~~~

The decision takes the five maps of a card, pair 4 being the frame pair,
and gives every pair a kept point, an eye width and pass or fail. The
model (``decide`` in ``model/nuller/training.py``) and the RTL
(``link_train_decision``) compute it bit for bit.

A run is a maximal run of equal map bits, and a run ``[a, b]`` is bounded
when ``a > 0`` and ``b < 127``, so that both of its edges were seen. BF is
the list of bounded failing runs and BG that of bounded good runs, each in
order of ``a``. Positions are in half taps, so a run's centre is ``a +
b``.

The card's unit interval ``UI_h`` in half taps is measured on the first
pair, in the order 0 to 4, that has at least two failing runs in BF and
whose first two give ``d = (a1 + b1) - (a0 + b0)`` from 108 to 434. Then
``UI_h = d`` and the status shows the unit interval as measured. Otherwise
``UI_h = 217``, the nominal 2,713 ps over 25 ps. The half unit interval is
``half = floor(UI_h / 2)``, in half taps.

Each pair takes the first of these cases that applies:

1. Dead. No tap is good. The pair fails, with point 0 and width 0.
2. Open. Every tap is good. The pair passes, with point 63 and width 128.
3. Eye. BG is not empty. The widest bounded good run ``[a, b]`` is taken,
   the lowest ``a`` on a tie. The point is ``floor((a + b) / 2)`` and the
   width ``b - a + 1``.
4. Edge. BF holds exactly one run ``[a, b]``, with good taps on both
   sides. With ``c = a + b``, the point in half taps is ``c - half`` if
   that is at least 0, else ``c + half`` if that is at most 254, else 254
   when ``c < 127`` and 0 otherwise. The width is ``max(0, floor(UI_h / 2)
   - (b - a + 1))`` taps.
5. Cut. Otherwise the map is one good run and one failing run, each
   touching an end. A failing run ``[a, 127]`` gives ``c = a + 127`` and a
   point of ``max(0, c - half)`` half taps, and a failing run ``[0, b]``
   gives ``c = b`` and ``min(254, c + half)``. The width is ``max(0,
   floor(UI_h / 2) - length of the failing run)`` taps.

A point in half taps ``p_h`` is kept as tap ``floor(p_h / 2)``. In cases
4 and 5, ``floor(UI_h / 2)`` is the unit interval in whole taps, so the
width is what is left of one unit interval after the failing run. In cases
3 to 5 the pair passes when ``8 x width >= UI_h``, that is when its eye is
at least a quarter of the unit interval. The width is reported in taps,
from 0 to 128.

The range holds little more than one unit interval, so an eye usually runs
off one end of it, and the centre of a good run that touches an end is not
the centre of the eye. The rules therefore use a run's own centre only
when both of its edges were seen (case 3), and otherwise place the point
half a unit interval from the centre of a failing run (cases 4 and 5). Some
examples follow. The first two are an eye with a failing region of 34
taps (0.84 ns) at the nominal step.

- Taps 40 to 73 fail and the rest are good. No pair shows two failing
  runs, so ``UI_h = 217`` and ``half = 108``. The failing run's centre is
  ``c = 113`` half taps, ``c - half = 5``, so the point is tap 2, the
  centre of the eye below the failing run. The eye above it (taps 74 to
  127) would be centred at tap 110, but the rule takes the lower one. The
  width is 108 - 34 = 74 taps, and ``8 x 74 >= 217``, so the pair passes.
- Taps 0 to 12 and 88 to 121 fail. The good run 13 to 87 is bounded, so
  the point is tap 50 and the width 75.
- At 12.5 ps a tap, taps 100 to 127 fail and 0 to 99 are good. The point
  is tap ``floor((227 - 108) / 2) = 59`` and the width 80.
- A narrow eye: taps 0 to 40 and 62 to 127 fail. The good run 41 to 61 is
  21 taps wide, and ``8 x 21 = 168 < 217``, so the pair fails as too
  narrow.
- At 35 ps a tap, taps 5 to 28 and 82 to 105 fail. They give ``d = 154``
  half taps, so the card's unit interval is measured as 77 taps (35.2 ps a
  tap). The good run 29 to 81 gives point 55 and width 53.

Minimum eye
~~~~~~~~~~~

A pair passes with an eye of at least a quarter of a unit interval, 0.678
ns at the nominal step. The good run of the scan already excludes the
capture's setup and hold and the jitter that 1,024 bits showed, so the
kept point of a pair that just passes is still about 0.34 ns from a
failing tap on either side. That covers half a tap of quantization, the
drift of the delays after training and the jitter beyond the bits
counted. The link I/O document gives the trained budget.

Placement
~~~~~~~~~

The kept point is right when the scan sees a whole eye or when ``UI_h``
matches the real step. Otherwise it is half of the assumed unit interval
from a failing run's centre. The nominal half unit interval is 54 taps, so
at a step of ``s`` ps the point is off by ``|54 - 1,356.5 / s|`` taps. A
scan at 12.5 ps covers only 1.59 ns, less than a unit interval, so it never
shows two failing runs, and the point of an edge or cut pair is 0.675 ns
from the transition instead of 1.356 ns. At 35 ps a card usually sees a
whole eye, but an edge pair without a measured unit interval is placed 1.89
ns from one transition and so only 0.82 ns from the next.

Over every phase of an eye whose failing region is 0.2 to 1.3 ns wide,
with the five pairs of a card up to 0.2 ns apart, the kept point of every
passing pair lies at least this far from the centre of every transition.

.. list-table::
   :header-rows: 1

   * - Tap step
     - Kept point to the nearest transition centre
   * - 25 ps
     - 1.325 ns (half a unit interval less 1.25 taps)
   * - 35 ps
     - 1.321 ns with a whole eye or a measured unit interval, 0.789 ns for
       an edge pair without one
   * - 12.5 ps
     - 0.663 ns (0.894 ns when every tap is good)

The top-level tests check each kept point against the centre of the eye
that the testbench built, within the error that the rule allows for the
pair's case and for the unit interval the card used, rather than against
this table.

Lag
~~~

With every passing pair at its kept point, the trainer records the same
1,024 bits of every pair, numbered ``n`` in order of arrival on the rx
clock. A lag ``L`` from -3 to +3 matches data pair ``p`` when ``d_p[n] =
f[n - L]`` for every ``n`` of the window with ``n - L`` inside it, ``f``
being the frame pair's bits. ``L > 0`` means that the data pair's bits
arrive ``L`` bit times after the frame pair's. The lag is found when
exactly one ``L`` matches, and it is held as a signed 3-bit value. A pair
with no match, or with more than one, fails with reason "lag". The
pattern's period of 127 bits keeps two lags of -3 to +3 from both
matching a clean window.

For example, if a data pair's kept point is one bit later than the frame
pair's, its window reads the frame pair's bits one place later, ``d_p[n] =
f[n - 1]`` matches, and its lag is +1. Pairs of one card lie within about
a bit of each other at any step up to about 50 ps, so the range of three
bits either way leaves room for board skew.

Card result
~~~~~~~~~~~

The frame pair decides for the whole card, because the receiver finds the
word boundary on it and every lag is measured against it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - No transition in the range (every tap good)
     - Open, point 63. The pair passes.
   * - No good tap
     - Dead. The pair fails with reason 2.
   * - A whole eye, or two, with both edges seen
     - Eye. The centre of the widest, the lower on a tie.
   * - Parts of two eyes around one failing run
     - Edge. Half a unit interval from the failing run's centre, the lower
       eye when both are in range.
   * - An eye cut by either end of the range, with one failing run at the
       other end
     - Cut. Half a unit interval from the centre of the failing run as
       seen.
   * - Frame pair fails
     - The card's result is "frame failed". Nothing is committed, every
       pair returns to its committed delay, no lag is measured and the
       held-invalid flags do not change.
   * - Frame pair passes
     - Its kept point is committed. Every data pair that passes the eye
       test and has a lag commits its kept point and lag and clears its
       held-invalid flag.
   * - Data pair fails (reason 1 narrow, 2 dead or 3 lag)
     - It keeps its committed delay and lag and sets its held-invalid flag.
       Its two antennas stay invalid, zero at the output, out of the
       covariance and clear in ANT_VALID, until a later training passes
       it or rst_n.

A failing data pair keeps the lag that belongs to its own committed delay,
and the frame pair's committed delay changes only in a result that also
measures every passing lag against it. A held-invalid pair would otherwise
keep a lag measured against a frame pair that has moved, and its antennas
would enter the datapath a bit off with no alarm.

Receiver and latency
~~~~~~~~~~~~~~~~~~~~

The receiver keeps a history of 58 bits a pair, index 0 being the newest
bit. It forms every word one rx clock later than release 2.0 did, taking
the frame word at history index ``offset + 4`` and data pair ``p``'s word at
``offset + 4 - L_p``, where ``offset`` is the bit offset that the frame
search found and ``L_p`` the committed lag. It writes the elastic buffer
one clock later, and the core reads slot ``i`` 103 core clocks after card
A's index ``i`` shows, one clock less than before. The two changes cancel,
so with every lag at 0 and every delay at its load value the pins and
registers see exactly what they saw in release 2.0.

Training leaves the latency as it is. The hop index and the slot still come
from the frame word, and the read times are fixed at alignment, so a
trained delay or lag only moves a write by about one rx clock, far inside
the two samples that the read check leaves on either side. A relock does
not realign, so the latency does not change after a training. A later core
reset realigns to card A's marker, and the rx clock in which the marker's
word is formed depends on the phase of the receive gearing after the last
link restart. The figure after that alignment can therefore settle one
core clock away from the figure before it, within the 2,399 to 2,401 given
under Latency.

Committed values and restore
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds each pair's committed delay and lag and each data pair's
held-invalid flag. After rst_n the delays are 11 (card A) or 29 (card B),
every lag is 0 and nothing is held invalid, and only rst_n returns them to
these values. A training result or a delay write changes them as stated
above, and nothing else does.

After every rx reset (clock loss, slip, link reset or core reset) the
trainer pulses LOADN and then steps every pair from the load value to its
committed delay, all pairs in parallel, before the receiver may search for
lock. The receiver is held in its search state until this is done, so a
relock always captures with the committed values. The longest restore is
card A's, 116 moves from tap 11 to 127, which takes 233 rx clocks (2.5 us)
and adds that much to a relock.

Pattern state of the link supervisor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each card's supervisor has a state PATTERN for pattern mode. The receiver
never locks on the pattern, so without this state the supervisor would
restart the card after every lock timeout, about 45 us a cycle, and a scan
of about 0.4 ms would never finish.

- The pattern-on command records pattern mode and moves the supervisor
  from any state but DOWN and RESTART to PATTERN. In DOWN or RESTART the
  mode is only recorded, and RESTART leads to PATTERN instead of LOCKING.
- Entering PATTERN takes the card's antennas down from the next
  elastic-buffer read. The hop's mask bit behaves as for a clock loss in
  the middle of a hop.
- In PATTERN, lock timeouts, loss of lock and slips do not restart the
  link and are not counted.
- A clock loss still goes to DOWN and counts in CNT_CLKLOSS. While the mode
  is on, DOWN leads through RESTART back to PATTERN when the clock returns.
- A link reset goes through RESTART back to PATTERN.
- The pattern-off command clears the mode. From PATTERN the supervisor
  goes through RESTART to LOCKING and relocks as usual, in under 1 ms and
  at the same latency.
- A core reset clears pattern mode.

Entering and leaving pattern mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order matters. The pattern-on write comes first and takes the card's
antennas down from the next read, and only then is the card switched to
its pattern. Leaving is the reverse: the card goes back to normal data
first, then the pattern-off write restarts the link. Switched the other
way round, a card that lags by the full six samples still writes the bad
frame words that come before its lock drops, and the first of them is read
before the card's antennas go down, so one sample of pattern reaches the
covariance and, in flagged bands, all sixteen outputs. The card may be
switched as soon as the pattern-on write's SPI frame has ended.

While a command of the card runs, the card keeps its pattern. To end a scan
early, write pattern off first and switch the card afterwards. A card
switched back first lets its scan finish on normal data, every data pair
then fails on its lag and is held invalid, and the card's antennas stay
zero until the next training.

Training control
~~~~~~~~~~~~~~~~

The core owns each card's training state, which is IDLE or BUSY. A
training start is accepted only while the card is in pattern mode, its
supervisor is in PATTERN (so the rx domain has a clock and is out of
reset) and no command is in progress. Any other start is refused and
counted in CNT_TRAIN_REFUSED. An accepted start clears the map-valid flag,
sets busy and flips the command toggle. The result toggle, through a
two-flop synchronizer, ends BUSY: the status shows done, the result is
committed as under Card result, and the map becomes valid after a
completed scan.

While BUSY, a supervisor that leaves PATTERN (clock loss, link reset or
the pattern-off command) or a core reset ends the command as aborted.
Nothing is committed and the map stays invalid. If the result arrives in
the same clock, the abort wins. A result that arrives while the state is
IDLE is ignored. The command toggle, the result synchronizer with its
last-seen flop and the error acknowledge toggle are reset by the device
reset and while the supervisor is in RESTART, and never by the core soft
reset alone. The rx side's flops of the same crossings reset in the same
RESTART, so both sides start from equal toggles and a command is neither
lost nor replayed.

Delay writes
~~~~~~~~~~~~

LINK_DELAY_SET sets one pair's delay directly, for lab use. It is accepted
under the same conditions as a training start, with a pair number of 0 to
4, and is rejected otherwise. The trainer moves that pair to the written
delay, and the result commits it with the status bit for a manual delay.
The lag and the held-invalid flag stay as they were, so a frame-pair delay
written this way can leave the lags wrong. A training start measures them
again.

Error-rate test
~~~~~~~~~~~~~~~

The checkers also run as a bit-error-rate test. The rx side adds up every
pair's checker errors, saturating at 255 between hand-overs, and hands the
counts to the core each time the core has acknowledged the last bundle.
The core acknowledges every bundle and adds it to PRBS_ERR, saturating at
``2**32 - 1``, only while the card is in pattern mode and not BUSY. A
clear and an add in the same clock leave the added amount, as for the
other counters. An rx reset loses the counts not yet handed over, and after
the restore the checkers have to find the pattern again, so a run that
spans a clock loss or a link reset is void and is repeated.

A pair has to run about 3.0e12 bits without an error to show a bit error
rate below 1e-12 with 95% confidence, which at 368.64 Mb/s is 2.3 hours.
All five pairs of a card run at once.

Management procedure
~~~~~~~~~~~~~~~~~~~~

The management processor trains a card, tests it and returns it to normal
data as below. Card A is shown, and card B uses the bits and registers of
card B.

.. list-table::
   :header-rows: 1

   * - Task
     - Step
     - Access and what it shows
   * - Train
     - 1
     - LINK_TRAIN = 0x1 (pattern mode on). TRAIN_STATUS_A bit 0 reads 1,
       and card A's antennas are invalid from the next hop.
   * -
     - 2
     - Switch card A to its pattern over its own control path.
   * -
     - 3
     - LINK_TRAIN = 0x2 (training start). TRAIN_STATUS_A bit 1 reads 1 and
       bits 31:29 count the start.
   * -
     - 4
     - Poll TRAIN_STATUS_A until bit 1 clears, within 1 ms. Bit 3 shows
       that delays were committed, bit 4 that the frame pair failed.
   * -
     - 5
     - Read PAIR_A_0 to PAIR_A_4 and, if wanted, the maps.
   * - Error-rate test
     - 1
     - With the card trained and still in pattern mode, clear PRBS_ERR_A_0
       to PRBS_ERR_A_4 and read CNT_CLKLOSS_A.
   * -
     - 2
     - Wait for the length of the test, then read the five counters and
       CNT_CLKLOSS_A. A changed CNT_CLKLOSS_A voids the run.
   * - Return
     - 1
     - Switch card A back to normal data.
   * -
     - 2
     - LINK_TRAIN = 0x4 (pattern mode off). The link relocks within 1 ms
       at the same latency and LINK_STATUS bit 2 reads 1 again.
   * -
     - 3
     - After a training that moved a frame pair, store the measured A-to-B
       offset (LINK_STATUS bits 25:16) again, because the next alignment
       without card A uses it.

Resets
------

Each clock domain has a reset synchronizer with asynchronous assertion and
synchronous release. The effect of each reset alone is given below. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Effect
   * - Device
     - rst_n pin, loss of PLL lock
     - Every domain and every control register returns to its reset
       value. Datapath registers have no reset and are written before any
       strobe marks them valid. The links stay invalid until the A-to-B
       offset is loaded. The committed delays return to the load values,
       the lags to 0 and the held-invalid flags clear, and this is the only
       reset that changes them.
   * - Core
     - Core soft reset bit
     - The datapath's control and strobes, the slot table and counters
       clear, datapath registers keep their contents until overwritten,
       the configuration registers keep their values, the eigen domain
       resets with the core,
       and the core realigns its hop counter. The SPI port answers reads
       with the error word until the core is out of reset. Pattern mode
       ends on both cards, a training command in progress ends as aborted,
       and both links restart with their committed delays. The training
       status, the committed values and the maps are kept.
   * - Receive link A or B
     - Clock loss, slip, or the link reset bit
     - That card's antennas are invalid until relock, and the other card
       keeps flowing. Relock takes well under 1 ms, returns the same
       latency, and makes the antennas valid at a hop boundary. The trainer
       restores the committed delays before the receiver searches. A
       training command in progress ends as aborted, and a card in pattern
       mode returns to PATTERN instead of relocking. In PATTERN a slip
       causes no reset.
   * - Eigen
     - Eigen reset bit
     - Carried out through the core. The readout sequencer and the
       crossing's write side reset with it, every slot is marked new, the
       projection passes every band through, and the solver resumes with
       the next window whose readout starts after the reset. A readout that
       starts in the hop in which the reset takes effect counts as after
       it. Vectors return at that window's hand-over.
   * - SPI
     - cs_n high
     - Only the bit counter and shift registers clear, asynchronously. The
       request toggle, held address and data and acknowledge synchronizer
       have no reset beyond their configuration values. The core side
       answers every read with the error word while it is in reset and
       resamples the request level when it leaves reset, so no request is
       replayed and the first frame after any reset keeps all of its bits.

Performance scenarios
---------------------

The four performance targets are measured in the bit-exact model on
generated signals for the 4x4 half-wavelength panel. ``model/scenario.py``
generates them, and ``make perf`` runs the measurements and writes their
record to ``runs/``. Suppression and wanted-signal loss are measured by
passing each signal component alone through the same time-varying weights
that the composite signal produced.

The wanted signal is an LTE-like 4.5 MHz carrier (300 subcarriers at
15 kHz, random QPSK) centred in the 7.68 MS/s span. Its level is given as
the per-band SNR, the ratio of its power to the noise power in a band that
it fills. The 25 dB suppression bar is measured for wanted levels from
0 dB to 15 dB per-band SNR, the range of ordinary uplink levels at the
antennas of a receiver sized for cell-edge users, and the suppression
against wanted level is reported from -10 dB to 30 dB beside it. Noise is
white at -40 dBFS per component unless a scenario says otherwise, and the
interferer is 30 dB above the noise in its band.

Input level of the reconstruction bar
  The 45 dB reconstruction bar is measured with white noise at -26 dBFS
  per component, a wanted carrier at 0 dB (6 dB with nothing flagged)
  per-band SNR and, where a band is flagged, one interferer 30 dB above the
  noise in its band, at a band centre or a band edge. Once any band is
  changed, the 12-bit output rounding adds 1/12 LSB squared per component
  to every band. Against noise of variance ``s**2 = (2048 x 10**(L/20))**2``
  per component that leaves every band at most ``10 log10(12 s**2)`` below
  a noise-only band. At -40 dBFS the variance is 419 and the floor
  37.0 dB, so no prototype can meet the bar there, and those runs are
  reported beside it. At -26 dBFS the variance is 10,536 and the floor
  51.0 dB, 6 dB clear of the bar. The bar needs at least -32 dBFS (variance
  2,635), and at -20 dBFS the interferer alone reaches 1,619 of the 2,047
  full scale per component, so the noise peaks would clip. With nothing
  changed the rounding gives the input back. In the clear run at -40 dBFS
  every output component equals the input 127 samples earlier, and at
  -26 dBFS all but 0.002% do (``scripts/trace_offset.py`` at cdff1e9).

Mean output error of a changed band
  Once a band is changed, the output rounding error is spread evenly over
  an LSB and the mean of ``y[n] - x[n - 127]`` over many samples should be
  zero within the statistics of that rounding. While the transform halvings
  rounded half up, it was +0.088 LSB per component on every antenna in the
  flagged run below, 0.041 LSB from the five analysis halvings and 0.047 LSB
  from synthesis stages 3 and 4 (``scripts/trace_offset.py`` at 8dae47e).
  That offset made the band at DC about 3 dB worse than the others. The
  halvings now round ties to odd and add no mean error. The steps that still round half up drop at least 11 bits and
  add at most ``2**-(s+1)`` of their own LSB each, under 0.0001 LSB at the
  output together, except projection step 4. Its bias on a nulled band
  (see the projection section) is constant through a window and so lands at
  that band's centre frequency. It moves the mean output only when band 0
  is nulled, by at most 0.022 LSB on one antenna, because one band LSB at
  DC is 1/32 of an output LSB (a full-scale tone gives 65,403 from 2,047).

  The bound holds for the flagged reconstruction scenario of the
  performance run (seed 12, 1,920 hops, noise at -26 dBFS per component,
  wanted carrier at 0 dB per-band SNR, one interferer 30 dB above the noise
  at the centre of band 5, default configuration, every antenna valid). It
  is taken over output samples ``n = 23,167`` to ``30,718``, the 7,552
  samples of window 3 that no band hop of an earlier window reaches, on all
  sixteen antennas, for the real and the imaginary part separately. Each
  mean covers 16 x 7,552 = 120,832 values. The output rounding adds 1/12
  LSB squared per value, independent from sample to sample, and the other
  rounding steps about 0.005 LSB squared, so the mean has a standard
  deviation of ``sqrt(0.0883 / 120,832) = 0.00085`` LSB. The mean of each
  part must lie within +-0.005 LSB, six standard deviations. The mean of one
  antenna alone over the same samples (standard deviation 0.0034 LSB) must
  lie within +-0.02 LSB. At cdff1e9 the run gives +0.0002 and +0.0006 LSB,
  and the antennas lie between -0.0066 and +0.0101 LSB.

  Note that ``y[n] - x[n - 127]`` also holds the interferer that the
  projection removed, about 327,600 LSB squared per component. It drops
  out of the mean only because the span is 236 x 32 samples, a whole
  number of periods of a tone at a band centre. A span three samples
  shorter or later moves the mean by about 0.07 LSB, so the bound applies
  to this span and interferer only (``model/tests/test_output_offset.py``).

Wanted-signal loss inside a nulled band
  The panel's steering phase along one axis is ``pi sin(theta)`` per
  element. With the interferer at +60 degrees and the wanted signal at -60
  degrees, the phase steps differ by ``2 pi sin(60) = 5.441`` rad, which
  wraps to ``-0.842`` rad. Over four elements the array factor is
  ``|sin(4 x 0.421) / (4 sin(0.421))| = 0.608``, so a rank-one null
  removes ``0.608**2 = 37%`` of the wanted power in that band, 2.0 dB. At
  exactly 30 degrees of separation the worst case is 0.75 dB. No rank-one
  null on this panel can meet 1 dB inside a nulled band, so the 1 dB bar is
  measured over the wanted carrier's full band and the per-band loss is
  reported beside it.

Crossover next to a flagged band
  With 32 bands and a 128-tap prototype the crossover between neighbours
  is wide. A prototype with unit reconstruction gain passes 71% of the
  amplitude at the midpoint between two band centres, and design 2 passes
  36%, 20% and 3% at 0.7, 0.8 and 1.0 band spacings. An unflagged band next
  to a flagged one therefore carries part of the flagged band's projection.
  The 45 dB bar applies to every unflagged band. It is met with no band
  flagged and on unflagged bands that are not next to a flagged band, and
  it is not met on the two neighbours of a flagged band, where the
  release 2.0 run measures 31.3 dB below the signal at -26 dBFS. This is a
  missed target. No prototype moves the midpoint, and a steeper transition
  needs a longer prototype, which the latency limit caps at 144 taps (see
  Latency). The three prototype designs of ``runs/prototype-designs.md``
  gave 30.6, 31.3 and 31.8 dB, the last with 144 taps.

Images two bands from a flagged band
  Each band is rebuilt from samples at 480 kHz, so every channel leaves
  images of its content two, four and more band spacings away. With
  nothing flagged the images of all channels cancel to the bank's alias.
  For a tone at a band centre the alias two spacings away is
  ``Hr(1)**2 + 2 Hr(0) Hr(2)``, where ``Hr`` is the prototype's zero-phase
  response against its gain at DC. When the flagged band alone is changed,
  its own term ``Hr(0) Hr(2)`` no longer takes part. The exactly
  reconstructing design 1 cancels the alias with ``Hr(2)`` at -50.7 dB, so
  a 30 dB interferer left an image 21 dB below the noise two bands away
  (23.7 dB of reconstruction error). Meeting 45 dB needs the image 75 dB
  below the interferer, and so both ``Hr(2)`` and ``Hr(1)**2`` near that
  level. Design 2 is built for that figure and holds every image, and the
  alias with nothing flagged, at least 76.4 dB below the tone. The
  full-size performance run of 70437b3 at -26 dBFS measures 50.6 dB two
  bands away and 49.3 dB three or more away. The output rounding floor of
  51.0 dB takes most of that budget. The worst band three or more away is
  band 15, outside the carrier, where the noise alone sets the signal
  level. The band at DC (53.6 dB) is no longer worse than the rest, since
  the halvings stopped leaving an offset at the output.

Suppression against wanted level
  A strong wanted signal adds its own eigenvalue to the band covariance.
  At the worst geometry (interferer and wanted signal 60 degrees off
  broadside on opposite sides) the dominant eigenvector tilts toward the
  wanted signal as its eigenvalue approaches the interferer's, and the
  suppression falls to about 26 dB at 20 dB per-band SNR and 16 dB at
  25 dB. The bar therefore holds over the ordinary wanted range given
  above, and the shortfall at high wanted levels is a known issue.
