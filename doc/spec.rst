Aisle-DEMOD specification
=========================

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver.
One engine is time-shared over up to 128 station streams. The channelizer
hands it one symbol of one stream at a time (a burst), and the engine
returns soft bits for the deinterleaver. The block is hardened flat in
ASAP7 as one level, ``aisle_demod``, with 11 SRAM macros and about
100,000 placed standard cells, about twice the plan's estimate of 50,000.
It comes in two speed grades with the same outline, pins, function and
soft bits: clk_dsp at 1.1 GHz (909 ps, release 1.2) and at 1.2 GHz
(833 ps, 1.2 GHz rounded down to the picosecond, release 1.3).

Pilot phase tracking follows "Design and Implementation of an All-CMOS
802.11a Wireless LAN Chipset" (section Baseband Transceiver), and the
gated clock plan follows the closing section of the same paper on the
baseband and MAC chip. The ports, registers and their rules are in
the Aisle-DEMOD interface document.

Data flow
---------

A burst is 270 samples of one stream: a 14-sample cyclic prefix and a
256-sample symbol. A tracked stream-symbol passes five units in order,
each in its own clock-gate region.

.. list-table::
   :header-rows: 1

   * - region
     - unit
     - job
     - cells, plan estimate
   * - FRONT
     - ``front_end``
     - sample FIFO (clk_fe to clk_dsp, 64 words), burst framing, per-stream
       NCO rotator, Farrow timing interpolator, symbol buffer writes
     - 9,000
   * - FFT
     - ``fft256``
     - 256-point radix-2 decimation-in-frequency FFT, two butterflies a
       cycle, four trial passes for a stream in acquisition
     - 12,000
   * - TRACK
     - ``acq_track``
     - acquisition by reference-pattern correlation, reference-carrier phase
       fit (offset and slope), loop filter, training-word sync, loop-state
       memory
     - 7,000
   * - CHEST
     - ``chan_est``
     - channel estimate, recursive in time and three-tap across
       neighbouring subcarriers, eight subcarriers a cycle
     - 11,000
   * - DEMAP
     - ``demapper``
     - noise variance per subcarrier, 64-QAM max-log soft demapper, one
       subcarrier a cycle, LLRs weighted by the inverse variance
     - 8,000
   * - free
     - ``ring_node``, ``gate_ctrl``, ``out_packer``
     - register ring node, settings and counters, regional clock enables,
       LLR packing to 128-bit words
     - 3,000

The cells column is the plan's estimate, 50,000 in all. The built design
is about twice that. Synthesis flattens the units, so there is no
measured count for each unit. The first placement (run record
``place1``) found most of the difference in the FFT's nine 17 x 17 bit
products, the demapper's twelve multiplier-equivalents at one subcarrier
a cycle and CHEST's 4,096 flops of staging and average buffer. Nothing is
padded or cut to meet the estimate. The flow adds the rest:

.. list-table:: standard cells by stage, run12 (run record ``route7``)
   :header-rows: 1

   * - stage
     - cells
     - added
   * - synthesis
     - 90,692
     - 90,296 in the third and sixth placements
   * - placement
     - 97,115
     - buffering for slew and load (about 4,600 buffers), setup repair
   * - clock tree and repair
     - 112,647
     - clock tree, padding and hold buffers
   * - global route, after repair
     - 116,261
     - hold repair to a 15 ps margin, about 3,600 cells
   * - placed at sign-off
     - 116,475
     - ECO and finish, with 24 hold buffers

Normal operation
~~~~~~~~~~~~~~~~

1. FRONT takes a burst from the FIFO, reads the stream's loop-state word,
   rotates every word by the stream's NCO, interpolates at the stream's
   timing offset and writes 256 samples into a free symbol slot.
2. FFT loads the slot (the first radix-2 stage is done during the load),
   runs the seven remaining stages in place in its two working banks, and
   streams the 256 output bins during the last stage, four a cycle.
3. TRACK takes the eight reference bins and updates the loop state. In
   acquisition it takes all bins of four trial passes and decides whether
   the stream is found.
4. CHEST takes the 64 data bins into a staging register, then runs its
   read-update-write chain through the estimate banks and hands words of
   eight subcarriers (received value and smoothed estimate) to DEMAP.
5. DEMAP updates the variance of the training subcarrier of each group of
   eight and emits six LLRs for each of the 56 data subcarriers.
6. The packer forms 21 words of 16 LLRs, the last with ``sb_last``.

Stream modes
~~~~~~~~~~~~

Each stream has one 64-bit loop-state word. Its ``mode`` field selects
what a burst of that stream does.

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - burst handling
   * - 0
     - off
     - the burst is framed and discarded; it is counted as accepted
   * - 1
     - acquire
     - four trial FFT passes; TRACK decides found or not found (a word
       with ``tlim`` set is left as it is); no output
   * - 2
     - track
     - one FFT pass; TRACK updates the loop; output once the stream is
       synchronized to the training word
   * - 3
     - reserved
     - treated as off

After ``rst_dsp_n`` the engine writes every loop-state word to the clear
value (all fields zero except ``mode`` = 1), so every stream starts in
acquisition.

Number formats and rounding
---------------------------

Every value is a two's-complement integer unless it is called unsigned.
A complex value is a pair (I, Q). Three operators are used throughout.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``rnd(x, s)``
     - ``(x + 2**(s-1)) >> s`` for ``s`` > 0 (arithmetic shift, so the
       result is the floor of x / 2**s + 1/2); ``rnd(x, 0)`` = x
   * - ``x >>> s``
     - arithmetic shift right (floor of x / 2**s)
   * - ``satN(x)``
     - x clamped to [-2**(N-1), 2**(N-1) - 1]; ``satuN`` clamps to
       [0, 2**N - 1]

A sample word carries I in bits [31:16] and Q in bits [15:0]. Every
complex value stored in an SRAM, a FIFO or an estimate is a 32-bit word
of this form.

Phase is an unsigned 16-bit integer, with 2**16 equal to one turn.

Sine table
~~~~~~~~~~

One table serves the NCO, the FFT twiddles and the trial rotations.
For an index ``i`` in 0..1023, ``sin1024(i)`` is given by a quarter
table ``QS[j] = min(32767, round(32768 * sin(2*pi*j/1024)))`` for ``j`` in
0..256 (Python ``round``, ties to even):

- ``i`` < 256: ``QS[i]``
- 256 <= ``i`` < 512: ``QS[512 - i]``
- 512 <= ``i`` < 768: ``-QS[i - 512]``
- 768 <= ``i``: ``-QS[1024 - i]``

``cos1024(i)`` is ``sin1024((i + 256) mod 1024)``. The RTL table
``sincos_rom`` is generated from this definition by
``scripts/gen_sincos.py``.

Rotation by a phase ``p`` (16 bits) uses index ``i = p >> 6``:
``c = cos1024(i)``, ``s = sin1024(i)``, and for x = (xI, xQ)

- ``rot(x, p).I = sat16(rnd(xI*c + xQ*s, 15))``
- ``rot(x, p).Q = sat16(rnd(xQ*c - xI*s, 15))``

This multiplies x by exp(-j 2 pi p / 2**16).

FRONT: framing, rotator and interpolator
-----------------------------------------

Framing
~~~~~~~

A burst ends at the word with ``smp_last`` set. It is accepted when it has
exactly 270 words and every word carries the tag of the first. Otherwise
it is dropped whole: no loop state, estimate, variance or output is
written for it, the drop counter increments, and framing restarts at the
word after ``smp_last``. A burst whose stream is in mode 0 or 3 is framed
and discarded after its loop-state read.

A burst whose tag is still busy (its previous symbol has not written its
loop state back) waits at the FIFO head until the write-back, so a
following burst of the same stream always starts from the updated state.

Rotator
~~~~~~~

For burst word ``j`` (0..269) the NCO phase is
``theta_j = (theta + j*f) mod 2**16``, where ``theta`` and ``f`` come from
the loop-state word. Word ``j`` becomes ``r_j = rot(x_j, theta_j)``.

Interpolator
~~~~~~~~~~~~

The loop-state timing ``t`` is a signed 12-bit value in units of 1/256
sample, ``t_int = t >>> 8`` (range -6 to 5) and ``mu = t & 255``. The
host writes ``t`` only within -1536..1535. The symbol window starts at ``w0 = 7 + t_int``. Output sample ``i`` (0..255)
is the piecewise-parabolic Farrow interpolation (alpha = 1/2) at
``n = w0 + i`` and fraction ``mu``, done separately on I and Q:

- ``d2 = r[n+2] - r[n+1] - r[n] + r[n-1]``
- ``d1 = -r[n+2] + 3*r[n+1] - r[n] - r[n-1]``
- ``p = rnd(d2*mu, 8) + d1``
- ``y_i = sat16(r[n] + rnd(p*mu, 9))``

With ``mu`` = 0 this returns ``r[n]`` exactly.

Symbol buffers
~~~~~~~~~~~~~~

There are two symbol slots. Sample ``i`` of slot ``k`` is at address
``k*128 + (i mod 128)`` of ``u_sym_buf0`` for ``i`` < 128 and of
``u_sym_buf1`` otherwise. FFT reads both buffers at the same address in
one cycle and has priority; a FRONT write waits, and the FIFO absorbs the
wait.

FFT
---

The FFT is a radix-2 decimation-in-frequency transform with a scaling of
one half in every stage, so its output is the DFT divided by 256. The
array ``x[0..255]`` is updated in eight stages ``s`` = 0..7 with span
``h = 128 >> s``. For every ``i`` with ``(i & h) == 0``:

- ``u = x[i]``, ``v = x[i+h]``, ``e = (i & (h-1)) << s``
- ``x[i] = rnd(u + v, 1)``
- ``d = u - v`` (17 bits), ``c = cos1024(4e)``, ``sn = sin1024(4e)``
- ``x[i+h].I = sat16(rnd(dI*c + dQ*sn, 16))``
- ``x[i+h].Q = sat16(rnd(dQ*c - dI*sn, 16))``

After stage 7, ``x[j]`` holds bin ``bitrev8(j)``. Bin ``k`` (0..255) is
frequency ``k`` for ``k`` < 128 and ``k - 256`` otherwise.

Stage 0 is done as the slot is loaded: each load cycle reads ``x[n]``
from ``u_sym_buf0`` and ``x[n+128]`` from ``u_sym_buf1``. Stages 1 to 7 run
at two butterflies a cycle from the two working banks
(``fakeregfile_128x64``, two complex samples a word). The last stage
streams its 256 results downstream, four bins a cycle, in an order of the
FFT's choosing, each with its bin number. A pass may take at most 640
cycles; the pass that follows starts without an idle cycle when its slot
is full. The last stage waits until TRACK and CHEST can take a whole
symbol, and once started it runs 64 cycles without a stall.

Trial passes
~~~~~~~~~~~~

A stream in acquisition gets four passes of the same slot, ``q`` = 0..3.
In pass ``q`` each input sample is first rotated by a quarter bin per
``q``: ``x'[n] = rot(x[n], (q*64*n) mod 2**16)`` for ``n`` in 0..255
(applied for ``q`` = 0 too). A tracking pass has no input rotation.

Carrier map
-----------

.. list-table::
   :header-rows: 1

   * - carriers
     - frequencies
     - index
   * - data subcarriers, 64
     - -32..-1 and 1..32
     - ``d`` = 0..31 for -32..-1, ``d`` = 32..63 for 1..32
   * - reference carriers, 8, BPSK
     - -57, -49, -41, -33, 33, 41, 49, 57
     - ``r`` = 0..7 in that order, ``k_r`` the signed frequency

The reference carriers stand eight bins apart or more, so no shift of
-4..3 bins other than 0 puts one on another, and acquisition can tell the
integer offset from the energy pattern. Reference carrier ``r`` carries
``p_r * b``, where ``b`` = +1 or -1 is the
symbol's training bit and ``p_r`` = -1 where bit ``r`` of ``REF_SIGN`` =
0x5A is set (else +1).

The training word is ``TRAIN`` = 0x17: in symbol ``c`` of the eight-symbol
block (``c`` = 0..7) the training bit is ``b = +1`` if bit ``c`` of
``TRAIN`` is 0, else -1. In symbol ``c`` the data subcarriers with
``d mod 8 == c`` (one in every group of eight) carry the training value
``4*P_d`` in QAM units, with ``P_d = (pI, pQ)``, ``pI`` = -1 where bit ``d``
of ``TRAIN_I`` = 0xA5C396F03C5A0FE1 is set (else +1) and ``pQ`` likewise
from ``TRAIN_Q`` = 0x3E7DA419C28B5F06. The other 56 carry 64-QAM.

64-QAM uses levels -7, -5, ..., 7 on each axis with this Gray code, the
first bit first:

.. list-table::
   :header-rows: 1

   * - level
     - -7
     - -5
     - -3
     - -1
     - 1
     - 3
     - 5
     - 7
   * - bits
     - 111
     - 110
     - 100
     - 101
     - 001
     - 000
     - 010
     - 011

TRACK: acquisition, phase fit and loop
--------------------------------------

Acquisition
~~~~~~~~~~~

For each trial pass ``q`` and each integer shift ``m`` in -4..3 TRACK
forms ``E(q, m) = sum over r of rnd(Y.I**2 + Y.Q**2, 10)`` at bin
``(k_r + m) mod 256``. The power is used rather than ``|I| + |Q|``,
because the latter varies by up to 41% with a bin's phase, more than the
loss of a quarter-bin error, and picked the wrong trial for about one
stream in five in the model. After the fourth pass it takes the largest ``E``,
scanning ``q`` from 0 to 3 and ``m`` from -4 to 3 and replacing only on a
strictly larger value. If ``E_best >= ACQ_THRESH`` the stream is found:
its loop-state word becomes ``mode`` = 2, ``acq`` = 2,
``f = (4*m + q) * 64``, and every other field 0. Otherwise the word is
written back unchanged.

A word in ``mode`` 1 with ``tlim`` = 1 says that the stream's timing was
not found and waits for the host (Loop filter). Its bursts still get the
four trial passes, but the decision leaves the word unchanged and
``CNT_FOUND`` does not count, whatever ``E_best`` is, until the host
writes the word.

A found stream still has an unknown symbol timing and carrier phase, and
``f`` may be up to 32 units (an eighth of a bin) from the signal. Its
first tracking passes are therefore special, and ``acq`` names the next
one. The timing pass (``acq`` = 2) sets ``t`` from the slope of the
reference carriers' phases. The phase pass (``acq`` = 1) takes the
carrier phase into ``theta`` alone. It and the check passes after it
(``acq`` = 3) test that the window holds one symbol, until the stream
synchronizes. From then on (``acq`` = 0) the loop tracks as below, and
two side steps in a row send it back to a timing pass to synchronize
afresh. The
phase pass leaves ``f`` alone because the first phase error is mostly the
carrier's own phase. Taken through ``KI`` it
would move ``f`` by up to 64 units, the next phase step could exceed the
quarter turn that the fit resolves, and the loop could settle 32768 / 270
(about 121) units from the signal, where the reference carriers turn half
a turn a burst and the training word is never matched.

Phase fit
~~~~~~~~~

In a tracking pass TRACK takes the eight reference bins ``R_r``:

1. ``D = sum of p_r * R_r.I``; ``dbit = +1`` if ``D >= 0``, else -1.
2. ``R'_r = p_r * dbit * R_r`` (sign changes only).
3. ``S = sum of R'_r``; ``a = cordic(S)``.
4. ``phi_r = (cordic(R'_r) - a)`` taken as a signed 16-bit value.
5. ``bsum = sum of k_r * phi_r``; ``b = sat16(rnd(bsum * 249, 22))``
   (249 / 2**22 is about 1 / 16840, the sum of ``k_r**2``).

``a`` is the common phase error and ``b`` the phase slope in phase units
per bin, which is also the timing error in 1/256 sample.

CORDIC
~~~~~~

``cordic(x)`` returns the phase of x as a 16-bit value. Inputs are
sign-extended to 22 bits.

1. If ``x.I < 0``: ``x = -x`` and ``z = 0x8000``; else ``z = 0``.
2. For ``i`` = 0..11: if ``y >= 0``: ``x, y = x + (y >>> i), y - (x >>> i)``
   and ``z = z + A[i]``; else ``x, y = x - (y >>> i), y + (x >>> i)`` and
   ``z = z - A[i]``, where ``A[i] = round(atan(2**-i) * 2**16 / (2*pi))``
   (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5).
3. The result is ``z mod 2**16``.

Leakage
~~~~~~~

Every tracking pass also measures the power that the FFT puts into bins
that carry nothing. With ``power(k) = rnd(Y.I**2 + Y.Q**2, 10)``, exactly
as in acquisition, TRACK forms:

- ``eref``, the sum of ``power`` over the eight reference bins (25 bits)
- ``enull``, the sum over the 35 empty bins that lie two to four bins from
  a reference carrier, 35 to 39, 43 to 47, 51 to 55, 59 and 60, and -35
  to -39, -43 to -47, -51 to -55 and -59 to -61 (27 bits)

The pass shows leakage when ``64*enull >= 3*eref``, computed at full
width, so a pass with no reference power at all (``eref`` = 0) shows
leakage.

A window that starts no later than the symbol body, and late enough in
the prefix that an echo of the previous symbol has died out, holds one
whole period of every carrier, each multiplied by the channel. The FFT
then puts only noise into the empty bins, whatever echo the channel has.
A window that holds part of the neighbouring symbol is not one period.
Every carrier jumps at the symbol boundary and spreads into the empty
bins, and a window 32 samples off holds at least 18 samples of the
neighbour. Leakage therefore tells a window off its symbol from an echo
inside the prefix. The phases cannot, because an echo of amplitude A,
d samples late, turns the 8-bin differences by up to about
2A sin(pi d / 32) rad and puts an odd phase across the band, which
moves ``spread`` and ``step`` (below) as far as a wrong window does.

The bins next to a reference carrier are left out, because a carrier
offset of up to an eighth of a bin, which acquisition leaves for the
first passes, puts most of its own leakage there. In the model, right
cuts with an echo of 0.3 and such an offset read ``16*enull/eref`` up to
0.41 at 30 dB and 0.71 at 20 dB, and windows 32 samples off read 0.97 to
1.9 at the fifth percentile, against the bound of 0.75 (60 streams each,
random offsets, phases, tilt and curvature). The rounding of ``power`` is
coarse for a weak stream, but down to an ``eref`` of about 140, a
sixtieth of what the reset ``ACQ_THRESH`` finds, windows 32 samples off
still showed leakage in 80% of their passes or more and right cuts in
none (40 streams at each level, noise 15 a component).

Timing pass
~~~~~~~~~~~

A tracking pass with ``acq`` = 2 runs the phase fit and keeps the eight
phases ``c_r = cordic(R'_r)``. It forms the six differences between
neighbours on one side of the band, eight bins apart, in which ``dbit``
and the common phase cancel, and from them the slope and the side step:

- ``delta_r = signed16(c_(r+1) - c_r)`` for ``r`` = 0, 1, 2, 4, 5, 6
- ``wsum = sum of the six delta_r`` (19 bits)
- ``spread = max(delta_r) - min(delta_r)`` (17 bits)
- ``bw = rnd(wsum * 85, 12)``
- ``ysum = 23*delta_0 + 28*delta_1 + 15*delta_2 + 15*delta_4 + 28*delta_5 + 23*delta_6``
  (24 bits, or 20 bits taken mod 2**20, which gives the same ``step``)
- ``step = signed16(c_4 - c_3 - rnd(ysum, 4))``, the subtraction taken
  mod 2**16

85 / 2**12 is about 1/48, so ``bw`` is the mean slope in phase units per
bin. Like ``b`` it is the timing error in 1/256 sample, with the same
sign, and ``|bw|`` is at most 4,080.

The slope over eight bins turns by a whole turn for a timing 32 samples
off, so ``bw`` gives the timing modulo 32 samples. The two sides of the
band are 66 bins apart, and 66 = 8*8 + 2, so the same 32 samples turn the
phase between the sides by 66*32*256 = 33*16384, a quarter turn mod
2**16. ``step`` is the step between the two sides in a least-squares
fit of a line plus a step to the eight phases. Its weights are 16840 - 360*|k| divided by
160 (31, 13, -5 and -23 for ``|k|`` = 33, 41, 49 and 57). They sum to 16
on each side and are orthogonal to ``k``, so the common phase and any
slope cancel, and written with the differences the fit is
``16*(c_4 - c_3) - ysum``, divided by 16. A pure slope (every ``delta_r``
equal to 8s) gives ``ysum`` = 1056s and ``c_4 - c_3`` = 66s, so ``step`` = 0.
A channel phase that is symmetric about the band centre (curvature)
cancels as well. ``step`` is therefore near 0 at the right timing, near
-16384 when the symbol body starts 32 samples later than the slope says
(a late alias), near +16384 when it starts 32 samples earlier (an early
alias) and near a half turn 64 samples off. We call a ``step`` outside
-12288..12287 (``step[15:12]`` in 0011..1100) in a pass that shows
leakage a side step. The bound lies three quarters of the way to an
alias. A pass without leakage shows no side step, whatever its ``step``.

The pass takes ``bw' = bw - 8192`` for a late alias (``step`` in
-24576..-12289, ``step[15:12]`` in 1010..1100, in a pass that shows
leakage or whose ``t - bw`` lies below -1536) and ``bw' = bw``
otherwise. A window 15 to 26 samples before the body holds too little of
the previous symbol to leak, but its slope reads 6 to 15 samples early
(the timing modulo 32), so that the slope alone would clamp it earlier.
No right cut reads that far early with an echo, so there ``step`` alone
decides.
It ends in one of three ways:

.. list-table::
   :header-rows: 1

   * - condition
     - loop-state word after the pass
   * - ``spread >= 16384``, or leakage and ``step`` in 12288..32767 or
       -32768..-24577 with ``t - bw`` at -1536 or more (no timing)
     - the clear value with ``tlim`` = 1 (``mode`` 1, all else 0);
       ``CNT_TLIM`` increments
   * - ``t - bw'`` within -1536..1535
     - ``t' = t - bw'``, ``acq' = 1``
   * - ``t - bw'`` outside -1536..1535
     - ``t'`` clamped, ``tlim`` = 1, ``acq' = 2``; ``CNT_TLIM`` increments

In the last two cases ``theta' = (theta + 270*f) mod 2**16``,
``strike' = 0``, ``cnt`` advances as for a processed symbol
(``cnt' = (cnt + 1) mod 8``) when ``sync`` = 1, and every other field
keeps its value, ``hist`` included.
``t - bw'`` is computed at full width. The pass sends nothing to CHEST or
DEMAP and counts no symbol. A synchronized stream gets a timing pass only
when the host writes ``acq`` = 2 with ``sync`` = 1, and the advance keeps
``cnt`` in step with the training word. A tracked stream that two side
steps in a row send back to a timing pass has ``sync`` = 0 (Loop filter).

A late alias moves the window 32 samples later, which always clamps, and
the host's moves then bring the window to the body. An early alias finds
no timing rather than a move 32 samples earlier, unless the slope alone
clamps the timing earlier (``t - bw`` below -1536). Such a pass clamps
as for a right reading, because the next symbol in a window more than 6
samples late can show a side step. Every move that a timing pass or a
check asks for is then later, except for a right reading of -16 to -6
samples, whose clamps move the cut earlier by about 12 samples at most in
all (the rest of the reading stays in ``t``, which a no-timing move
clears). That is less than the 16 samples of a no-timing move, so the
host's walk always makes progress and cannot cycle between later
no-timing moves and earlier clamps.

Loop filter
~~~~~~~~~~~

With gains ``KP``, ``KI`` and ``KT`` (shifts) from the settings, after a
tracking pass with ``acq`` = 0:

- ``theta' = (theta + 270*f + (a >>> KP)) mod 2**16``
- ``f' = sat16(f + (a >>> KI))``
- ``t' = t - (b >>> KT)``, computed at full width and clamped to
  -1536..1535; a clamp sets ``tlim``, and ``tlim`` stays set until the
  host writes the word

``a`` and ``b`` are taken as signed 16-bit values. Note that the
integral step reaches the next ``theta`` multiplied by 270, so the loop is
stable only when ``2**KI`` is well above ``135 * 2**KP``. The reset gains
(``KP`` 0, ``KI`` 8, ``KT`` 2) keep the residual phase at about 200 phase
units RMS in the model's workload.

Every tracking pass other than a timing pass also forms ``spread``,
``step`` and the leakage from its own bins, exactly as the timing pass
does. A window 32 samples off holds at least 18 samples of the
neighbouring symbol (32 less the 14-sample prefix), and most of its
passes show a side step. With ``acq`` = 0 a side step with ``strike`` =
0 gives ``strike'`` = 1, and a pass without one gives ``strike'`` = 0.
A side step with ``strike`` = 1 is the second in a row and sends the
stream back to a timing pass. The pass that sees it computes ``theta``,
``f``, ``t``, ``tlim``, the counters and the training-word sync as every
tracking pass does and outputs its symbol when the stream is
synchronized, but it writes ``acq'`` = 2, ``strike'`` = 0, ``sync'`` = 0,
``cnt'`` = 0, ``hist'`` = 0, ``est_valid'`` = 0 and ``var_valid'`` = 0.
This holds for every word with ``acq`` = 0, synchronized or not. The stream then goes through the
timing, phase and check passes as a found stream does and synchronizes
afresh, so estimates and variances made on an alias are never reused.

The phase pass (``acq`` = 1) and every check pass (``acq`` = 3) call the
pass high when it shows leakage and either ``spread`` is 4096 or more (a
sixteenth of a turn) or ``step`` lies outside -12288..12287. One high
pass is not enough to turn a stream away,
because a right cut at 20 dB can reach a high ``spread`` in a single
pass, most often in the phase pass, which runs before the loop has
corrected ``f``. The first high pass since the timing pass sets
``strike``, and the second finds no timing:

.. list-table::
   :header-rows: 1

   * - condition
     - loop-state word after the pass
   * - high, ``strike`` = 1 and ``sync`` = 0 (no timing)
     - the clear value with ``tlim`` = 1 (``mode`` 1, all else 0);
       ``CNT_TLIM`` increments; nothing is output, even when the pass
       would have matched the training word
   * - otherwise, and ``sync'`` = 1
     - ``acq' = 0``, ``strike' = 0``
   * - otherwise, and ``sync'`` = 0
     - ``acq' = 3``, ``strike' = strike | high``

Except for no timing the pass is a tracking pass. The phase pass has its
own phase rules, ``theta' = (theta + 270*f + a) mod 2**16`` with the whole
of ``a`` whatever ``KP`` is and ``f' = f``, and a check pass uses the
loop filter above. The timing step, clamp, training-word sync and output
of both follow the rules of every tracking pass, and ``sync'`` is the
result of that sync, so the checks end with the pass that synchronizes
the stream.

``CNT_TLIM`` counts every pass that clamps the timing and every pass that
finds no timing.

The timing clamp keeps the window inside the burst, and the host moves a
stream's bursts where the loop cannot. It reads the stream's loop-state
word as often as it likes and acts when ``tlim`` is set:

- ``mode`` 2: the timing reached its clamp, in tracking or in a timing
  pass. The host asks the channelizer to move the stream's bursts by
  ``t_int`` whole samples and writes the word back with ``t_int`` = 0,
  ``tlim`` = 0, ``theta`` advanced by ``t_int*f`` (the phase that the NCO
  would have gained over the moved samples) and every other field as
  read, ``acq`` included. A timing pass that clamps leaves ``acq`` at 2,
  so the first pass after the move is a timing pass again.
- ``mode`` 1: a timing pass or a check found no timing. A station's
  reference carriers were found, but the cut is far from its symbol. The
  host asks the channelizer to move the stream's bursts 16 samples later
  and writes the clear value. The timing pass finds the timing over about
  29 samples, so a walk in steps of 16 cannot step over that range. The
  word is held until the host writes it (Acquisition).

The host writes the word only once the move has taken effect, when no
burst of the stream cut at the old place is still to come, because such
a burst would be processed with the new word. A host that cannot know
this writes the word with ``mode`` 0 first, asks for the move, and writes
the new word when the move is done.

The figures below are from ``python3 model/timing_study.py --workers 8``,
which runs the model on 5,521 streams in about five minutes. Their
channels have a gain, phase, tilt and curvature but no echo. Right cuts
(body within half a sample of burst word 7) with a tilt of 0.15 and a curvature of 0.1 rad found no timing
before they synchronized in these numbers of streams:

.. list-table::
   :header-rows: 1

   * - carrier offset
     - 15 dB
     - 20 dB
     - 25 dB
     - 30 dB
   * - random, -3.5 to 3.5 bins
     - 50 of 100
     - 0 of 200
     - 0 of 100
     - 0 of 100
   * - 0.12 bin from the acquisition grid
     - 60 of 100
     - 0 of 200
     - 0 of 100
     - 0 of 100

At 15 dB the noise alone gives about half the streams two high passes
in the eight or so passes before sync, so acquisition turns about half
the right cuts away there, and their walks then pass the aliases like a
cut far off. The
checks add no pass before sync. A found stream at a right cut
synchronizes on its sixth to ninth tracking pass.

The next table gives the end state by body offset (50 streams at each
even offset from -60 to 60 and every fourth from 62 to 110, 40 at 30 dB
and 10 at 20 dB, random carrier offsets, phases, tilt and curvature, the
host reading the word after every second burst, up to 160 bursts). A
stream counts as demodulated when it is synchronized at the right timing
and fewer than 1% of its LLRs after its 20th symbol since the last move
have the wrong sign (3% at 20 dB). A stream ends on an alias when it is
tracking and synchronized with its timing a whole multiple of 32 samples
(within 2 samples) from its body. Its first good symbol is
the first with fewer than 5% of its LLRs of the wrong sign and fewer
than 10% at 0.

.. list-table::
   :header-rows: 1

   * - body offset (samples)
     - demodulated, 30 dB
     - demodulated, 20 dB
     - ended on an alias
     - host moves, median (largest)
     - first good symbol, burst, median (largest)
   * - -14 to 14
     - 100%
     - 100%
     - 0
     - 1 (2)
     - 9 (37)
   * - 16
     - 100%
     - 100%
     - 0
     - 1 (3)
     - 11 (14)
   * - 18 to 30
     - 100%
     - 100%
     - 0
     - 3 (9)
     - 15 (29)
   * - 32 to 46
     - 100%
     - 100%
     - 0
     - 5 (10)
     - 19 (43)
   * - 48 to 60
     - 100%
     - 100%
     - 0
     - 7 (15)
     - 24 (38)
   * - 62 to 110
     - 100%
     - 100%
     - 0
     - 9 (17)
     - 30 (102)
   * - -60 to -16
     - 88.7%
     - 91.7%
     - 0
     - 19 (26)
     - 57 (159)

Every alias was turned away before sync, so no stream of the table went
back from tracking to a timing pass. A body that starts 10 to 14 samples
before burst word 7 puts as many samples of the next symbol in the
window, but its timing pass clamps earlier, so a side step that they
show there does not end in no timing. None of the 750 streams within 14 samples of word 7
found no timing, and none needed more than two moves. A body that starts
more than 14 samples before burst word 7 is reached only through the
next symbol, up to 256 samples later, so its walk is the longest. Of
those 1,150 streams 81 (7%) were still in acquisition after 160 bursts,
and 29 (3%) had the right timing but fewer than 28 symbols since the
last move.

A stream whose symbol prefix starts at burst word 100 (body 106.95
samples after word 7, QAM unit 88.8 LSB, reference carriers at 20 units,
noise 15 a component, carrier offset -1.424 bins, flat channel, 150
bursts) is demodulated after 12 host moves, its first good symbol at
burst 31. Of two sets of 200 streams cut like it (QAM units 70 to 95,
random carrier offsets, phases and first training indices, noise 15)
every one was demodulated, after 10 host moves in the median and 16 at
most, its first good symbol at burst 31 in the median and 70 at the
latest. One of them went back from tracking to a timing pass once and
was demodulated at its timing after that.

Streams found at a cut 10 to 16 samples off were sometimes given the
neighbouring quarter bin, with ``f`` 36 to 48 units from the signal. The
check passes pull ``f`` in, but such a stream can synchronize with a
phase error of 20 to 28 degrees still left, and its first estimate and
variances carry that error until smoothing has replaced them. Of the
3,577 demodulated streams of the end-state table, 121 (3.4%) still had
10% or more of their LLRs at 0 after their 20th symbol.

Training-word sync
~~~~~~~~~~~~~~~~~~

``hist`` keeps the last eight training-bit decisions, newest in bit 0
(``1`` for ``dbit`` = -1). After each tracking pass other than a timing
pass, or a pass that finds no timing,
``hist' = (hist << 1 | (dbit < 0)) & 0xFF``.

- Not synchronized (``sync`` = 0): if ``hist'`` equals ``H(c)`` or its
  complement for some ``c``, where bit ``j`` of ``H(c)`` is bit
  ``(c - j) mod 8`` of ``TRAIN``, the symbol just received was symbol
  ``c`` of the block. ``sync`` becomes 1 and this symbol is processed as
  symbol ``c``. ``TRAIN`` = 0x17 makes that ``c`` unique.
- Synchronized: the symbol is symbol ``cnt`` of the block.
- In both cases a processed symbol leaves ``cnt' = (c + 1) mod 8``, and
  so does a timing pass of a synchronized stream. An unsynchronized
  symbol with no match leaves ``cnt`` unchanged.

Only a synchronized symbol goes on to CHEST and DEMAP. The engine clears
``sync`` only when two side steps in a row send a tracked stream back to
a timing pass (Loop filter). Otherwise the host restarts a stream by
writing its loop-state word.

CHEST: channel estimate
-----------------------

The estimate banks hold, for each stream, 64 complex estimates ``H_d``
in eight words of eight (word ``w`` holds ``d = 8w..8w+7``, subcarrier
``8w + j`` in bits ``[32j+31:32j]``). For a synchronized symbol with
training index ``c``:

- measurement at the training subcarrier ``d = 8w + c``:
  ``M.I = sat16(rnd(Y.I*pI + Y.Q*pQ, 1))``,
  ``M.Q = sat16(rnd(Y.Q*pI - Y.I*pQ, 1))``
- if ``est_valid`` = 0: every ``T_d`` of word ``w`` is that word's ``M``
- else the training subcarrier gets ``T_d = H_d + ((M - H_d) >>> EST_SHIFT)``
  on I and Q, and the others ``T_d = H_d``

``T`` is written back to the bank. After an emitted symbol ``est_valid``
becomes 1, and ``var_valid`` becomes 1 if it was 1 or if the symbol
started with ``est_valid`` 1. The first symbol's estimate is its own measurement, so a
variance measured against it would be 0; the variances are therefore
initialized one symbol later. The
estimate passed to DEMAP is the three-tap average across neighbours,
with ``T_-1 = T_0`` and ``T_64 = T_63``:
``G_d = rnd(T_(d-1) + 2*T_d + T_(d+1), 2)`` on I and Q.

Bank organization
~~~~~~~~~~~~~~~~~

Stream ``s`` uses the pair ``s & 1`` (banks 0 and 1, or 2 and 3). Word
``w`` is in bank ``2*(s & 1) + (w & 1)`` at address ``(s >> 1)*4 + (w >> 1)``.
The banks are single-port: in the chain one bank of the pair reads word
``w`` while the other writes word ``w - 5``, which has the other parity.
A word is read, captured, updated in two stages, registered and written,
six cycles from read to write. The frequency average of word ``w`` needs
``T`` of the first subcarrier of word ``w + 1``, so word ``w + 1`` is read
before word ``w`` is handed on. A read never overtakes the write of the
same word, and two symbols of one stream never overlap in the chain.

DEMAP: variance and soft bits
-----------------------------

DEMAP takes, for each word ``w`` of a synchronized symbol, the eight
received values ``Y_d`` and averaged estimates ``G_d``.

Variance
~~~~~~~~

For the training subcarrier ``d = 8w + c``:

- ``M`` as in CHEST; ``e = M - G_d`` (17 bits each)
- ``E = satu16(rnd(e.I**2 + e.Q**2, 2))``

The variance tables hold ``V_d`` (unsigned 16 bits), sixteen a word
(subcarrier ``16u + j`` in bits ``[16j+15:16j]`` of word ``u``). Stream
``s`` uses table ``s & 1`` at address ``(s >> 1)*4 + u``. Each subcarrier
of the group ``8w..8w+7`` is written back as:

- training subcarrier: ``var_valid ? V + ((E - V) >>> VAR_SHIFT) : E``
- data subcarrier: ``var_valid ? V : E``

The LLRs of a data subcarrier use ``U_d = var_valid ? V_d : E`` (the
stored value before this symbol, or the new group value).

The variances start from the second emitted symbol's estimate error, and
each moves by ``2**-VAR_SHIFT`` of its error once every eight symbols, when
its group's training subcarrier comes round. They therefore settle with a
time constant of about ``8 * 2**VAR_SHIFT`` symbols after sync (64 at the
reset value), and until then the LLRs are smaller than in steady state.

Soft bits
~~~~~~~~~

For each data subcarrier:

- ``Z.I = rnd(Y.I*G.I + Y.Q*G.Q, 6)``, ``Z.Q = rnd(Y.Q*G.I - Y.I*G.Q, 6)``
- ``g = rnd(G.I**2 + G.Q**2, 6)``
- on each axis ``z`` (I, then Q): ``l0 = z``, ``l1 = g - |l0|``,
  ``l2 = (g >>> 1) - |l1|``

The weight comes from ``U' = max(U_d, 1)``: ``e = floor(log2(U'))``,
``m = (U' << (15 - e)) >> 10`` (32..63), ``w = round(2**18 / m)`` (Python
``round``). Each LLR is ``max(sat8(rnd(sat20(l) * w, e + 12)), -127)``,
so it lies in -127..127. The deinterleaver's decoder negates each LLR for
its branch metrics, and -128 has no positive twin, which is why the
lower end stops at -127. A positive LLR favours bit 0. With the model's
workload about a fifth of the LLRs saturate and a quarter lie below 16.

The clamp has changed between releases:

.. list-table::
   :header-rows: 1

   * - release
     - clamp
     - LLR range
     - where it is made
   * - 1.0
     - ``sat8``
     - -128..127
     - RTL
   * - 1.1
     - ``max(sat8(x), -127)``
     - -127..127
     - ECO on release 1.0's routed database: bit 0 of each LLR's D input
       at ``u_demap.u_soft.llr_data`` becomes
       ``d0 | (d7 & ~(d6 | d5 | d4) & ~(d3 | d2 | d1))``
   * - 1.2
     - ``max(sat8(x), -127)``
     - -127..127
     - RTL (``llr_of`` in ``demap_soft``), built by the whole flow

Where release 1.0 gave -128, releases 1.1 and 1.2 give -127. Every other
LLR, word, tag and cycle is the same in all three. The clamp is well
exercised. In the bench cases 29,288 of the 85,680 LLRs would be -128
without it (20,868 of them in ``tags`` and 2,213 of the 10,752 in
``workload``), and every one of them is -127 in the present cases, which
differ from release 1.0's in nothing else.

The six LLRs of a subcarrier are I l0, I l1, I l2, Q l0, Q l1, Q l2, the
three bits of the I level then of the Q level. A symbol gives 336 LLRs
(56 data subcarriers in ascending ``d``), packed sixteen to a 128-bit word,
LLR ``n`` in bits ``[8(n mod 16)+7 : 8(n mod 16)]`` of word ``n div 16``.

Loop-state word
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:62
     - ``mode``
     - 0 off, 1 acquire, 2 track, 3 reserved
   * - 61
     - ``est_valid``
     - the stream's estimates hold data
   * - 60
     - ``var_valid``
     - the stream's variances hold data
   * - 59
     - ``sync``
     - synchronized to the training word
   * - 58:56
     - ``cnt``
     - training index of the next symbol
   * - 55:48
     - ``hist``
     - last eight training-bit decisions
   * - 47
     - ``tlim``
     - the timing reached its clamp (``mode`` 2), or a pass found no
       timing (``mode`` 1); set until the host writes the word
   * - 46:45
     - ``acq``
     - the next tracking pass: 2 timing pass, 1 phase pass, 3 check
       pass, 0 tracking
   * - 44
     - ``strike``
     - before sync, a high pass (Loop filter) was seen since the timing
       pass; in tracking (``acq`` 0), the last pass showed a side step
   * - 43:32
     - ``t``
     - timing, signed, 1/256 sample
   * - 31:16
     - ``f``
     - NCO frequency, signed, phase units a sample
   * - 15:0
     - ``theta``
     - NCO phase at burst word 0

Throughput
----------

The FFT is the pacing resource. The load does stage 0 (128 cycles), the
seven other stages take 64 cycles each at two butterflies a cycle (448),
and turnarounds get the remaining 64 of the 640 allowed. A burst arrives
in 270 clk_fe cycles of 2,712 ps, about 806 clk_dsp cycles, so tracking is
link-bound: one stream-symbol every 806 cycles (limit 996, which is 2% of a
5.8 ms symbol over 128 streams). In acquisition a burst takes four passes,
2,560 cycles (limit 2,560, 5.1% of a symbol), so scan is FFT-bound.

.. list-table::
   :header-rows: 1

   * - case
     - cycles a stream-symbol
     - bound
     - bench figure
   * - tracking, measured at the output
     - about 806 (link)
     - 996
     - ``symbol_cycles``
   * - scan, measured at the input
     - 2,560
     - 2,560
     - ``scan_symbol_cycles``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk_dsp``
     - 833 ps (1.2 GHz grade) or 909 ps (1.1 GHz grade)
     - all processing, five gated regions and two free-running branches
   * - ``clk_fe``
     - 2,712 ps (368.64 MHz, rounded down)
     - sample FIFO write side
   * - ``clk_ring``
     - 10 ns
     - ring node
   * - ``clk_test``
     - 10 ns, on all three clock ports in shift mode
     - every flop

The three functional clocks are asynchronous to each other. The sample
crossing is a Gray-pointer FIFO, and ring accesses cross by a toggle
request and acknowledge with two-flop synchronizers. All settings the
datapath uses are clk_dsp flops. Every flop uses a synchronous reset
from its domain's reset synchronizer, because no ASAP7 scan flop has an
asynchronous reset. What a reset of one domain alone does is given in
the interface document.

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both
are 1, the resets are held inactive, and the tester drives all three
clock ports in phase at 100 MHz. Every ICG's test enable is ``scan_en``,
so every gate is open in shift. ``test_mode`` makes each reset
synchronizer pass its input straight through, so that the resets are
controlled from the pins in test. There are 16 scan chains, each inside
one clock domain (clk_fe and clk_ring one each, clk_dsp fourteen grouped
by region). No chain ends on a synchronizer's first stage.

Clock structure
---------------

``clk_dsp`` enters at mid-south, 133.69 um from the die's west edge, in
the channel between ``u_est_bank2`` and ``u_est_bank3``. An entry buffer
beside the pin drives a centre buffer at the middle of the die, and the
centre buffer drives seven arms, one to each of the five regional clock
gates and one to each of two free branches. An arm ends at its regional
gate's clock pin, or for a free branch at a free tap placed at the
centroid of that branch's registers. An arm longer than 80 um gets a
relay halfway, placed along the centre band first and then north or
south. Each regional gate is an ICG cell behind the ``clock_gate``
wrapper, placed at the middle of the box of its loads (of its local
gates, where it has any). Earlier versions put a BUFx12f branch driver
4 um in front of each regional gate. It drove only the gate's clock pin
and added one stage, about 17 ps at the slow corner, to every gated
leaf, so the second version leaves it out.

A trial of the clock stage on run12's placement compared the middle of
the box with the centroid of each region's sinks. On the global-route
estimate at the slow corner the centroid gave 385.4 ps of insertion and
84.4 ps of skew against 383.6 ps and 82.3 ps, and it put TRACK's gate
27 um further from the centre, so the middle of the box stays.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - clocks
   * - ``u_cg_front``
     - FRONT
     - ``front_end`` except the FIFO read side, ``u_sym_buf0..1``
   * - ``u_cg_fft``
     - FFT
     - ``fft256``, ``u_fft_bank0..1``
   * - ``u_cg_track``
     - TRACK
     - ``acq_track``, ``u_loop_state``
   * - ``u_cg_chest``
     - CHEST
     - ``chan_est``, ``u_est_bank0..3``
   * - ``u_cg_demap``
     - DEMAP
     - ``demapper``, ``u_var_table0..1``

The free registers are split at the die's vertical centre line. The west
free branch clocks the FIFO read side and the east one the packer, and
each also clocks the enable flops that lie on its side (see Regional
enables). A free branch's registers hang on a driver of their own, and
its local gates on the free tap's output, so that the two can be
padded apart. At least 85% of the clk_dsp flops sit behind the five
regional gates, and at most 5% are clocked on every cycle. The rest of
the free branches sit behind local gates on load enables.

Clock cells
~~~~~~~~~~~

Every clk_dsp clock cell is SLVT. With LVT cells the tree builder's
levels alone took 189 to 257 ps below a regional gate at the slow corner
(run record ``cts4``), against 165 ps for the whole subtree, and an SLVT
stage is about 18% faster. The clk_fe and clk_ring trees stay LVT.

.. list-table:: clock cells
   :header-rows: 1

   * - class
     - cell
     - flavour
     - instance name
   * - entry buffer
     - BUFx12f
     - SLVT
     - ``clk_dsp_entry*``
   * - centre buffer
     - BUFx12f
     - SLVT
     - ``clk_dsp_centre*``
   * - relay, on an arm over 80 um
     - BUFx12f
     - SLVT
     - ``clk_dsp_relay_<branch>``
   * - free tap
     - BUFx12f
     - SLVT
     - ``clk_dsp_tap_free_west``, ``clk_dsp_tap_free_east``
   * - branch padding stage, beside the centre buffer
     - BUFx16f
     - SLVT
     - ``clk_dsp_pad_<branch>_*``
   * - free register driver
     - BUFx10
     - SLVT
     - ``clk_dsp_flops_free_west``, ``clk_dsp_flops_free_east``
   * - regional gate
     - ICGx2
     - SLVT
     - ``u_cg_<region>.u_icg``
   * - local gate on clk_dsp
     - ICGx2
     - SLVT
     - the RTL's name, ending in ``.u_icg``
   * - tree builder's buffers below the gates and free register drivers
     - BUFx4, BUFx8, BUFx12f (root), BUFx16f (register clusters)
     - SLVT
     - ``clkbuf_*``
   * - group padding stage
     - BUFx2
     - SLVT
     - ``clk_dsp_group_pad_*``
   * - port register trim, clock stage and ECO
     - BUFx2
     - SLVT
     - ``clk_dsp_port_*``
   * - SRAM clock pin driver
     - BUFx8
     - SLVT
     - ``clk_dsp_macro_<n>``
   * - SRAM clock pin padding stage
     - BUFx2
     - SLVT
     - ``clk_dsp_macro_pad_*``
   * - clk_fe and clk_ring tree buffers
     - BUFx4, BUFx8, BUFx12f, BUFx16f
     - LVT
     - ``clkbuf_*``
   * - local gate on clk_fe (FIFO storage words)
     - ICGx2
     - LVT
     - the RTL's name, ending in ``.u_icg``

The ``clock_gate`` wrapper instantiates the LVT ICGx2, and the clock
stage swaps every clk_dsp gate, regional and local, to its SLVT twin
before the tree is built. The builder builds clk_fe and clk_ring in the
same call as clk_dsp, and their buffers are then swapped back to LVT.
That swap walks through buffers only, so the ECO stage returns the
buffers below the clk_fe FIFO gates (320 in run13) to LVT as well.
The builder also hangs dummy loads (``clkload*``) on some nets to balance
them. They drive nothing, and their flavour is the builder's choice
(LVT and RVT in run12).

Local gating
~~~~~~~~~~~~

A local gate hangs at most one level below its regional gate, so no
local gate is clocked from another local gate. In FRONT the rotator's
word gate used to take its clock from the pipe gate. It now takes the
region's clock and the AND of both enables, which gives the same edges,
because both ICG latches are transparent while the region's clock is
low. The rotator was the only nested gate in the RTL. In DEMAP gates
may be merged only where their enables are identical. Enables of
different rates are never ORed with hold muxes left behind, because a
register would then see edges it did not see before. No two of DEMAP's
31 enables are equal (each pipeline stage's enable is its own stage
valid, and the 16 variance slots load one slot at a time once
variances are valid), so DEMAP keeps all 31 gates. A local gate whose
registers have a synchronous reset must be open while its region is
held in reset, so that those registers see their two edges. FRONT's
pipe gate, the twelve setting and counter gates of ``gate_ctrl`` and
the packer's output gate carry the reset term. No register behind any
other local gate has a reset, the rotator's word gate included.

The change is proved against the frozen RTL by
``scripts/gating_equiv.sh``. It replaces every clock gate by a load
enable on the registers it clocks and proves ``front_end`` old against
new (6,733 points), and it proves with SymbiYosys that two ICG models in
series give the same gated clock as one ICG on the AND of both enables.

The tree builder gives each local gate's net a tree of its own and hangs
the local gate two or three buffers below the root of its region's tree.
Below a gate of several hundred registers that tree is as deep as the
region's own register tree, so these groups came last in FRONT, CHEST
and DEMAP. After the builder has run, we therefore move every local gate
with 400 clock sinks or more onto the output of the builder's root
buffer below its regional gate. The root buffer takes the extra load
rather than the regional gate, because an ICG is a weak driver (at the
slow corner ICGx2 takes 59 ps into 15 fF, a BUFx12f 31 ps). In a trial
of this clock stage on run12's placement the moved gates were:

.. list-table::
   :header-rows: 1

   * - region
     - local gate
     - clock sinks
   * - FRONT
     - ``u_cg_pipe``
     - 817
   * - CHEST
     - ``u_smooth.u_gate``
     - 2,052
   * - DEMAP
     - ``u_soft.u_cg_spread``
     - 410
   * - DEMAP
     - ``u_cg_word``
     - 536

Padding
~~~~~~~

Padding goes in four steps, with clock wire estimated at M5 RC (about
19 ohm/um). That is the value the tree builder uses and the nearest to
the routing rule's layers. The first three steps measure at the slow
corner, and the port register trim at both corners. At the platform's
51 ohm/um the 163 um west arm looked 40 to 90 ps slower than it routes,
every other branch was padded up to it, and routed, CHEST came last.

1. Inside a branch, the registers behind each local gate and the
   branch's own register tree are groups. Every group earlier than the
   latest of its branch gets BUFx2 stages in front of its gate or root
   buffer.
2. The SRAM clock pins come off the tree before the builder runs. They
   go back on their region's tree above its local gates, on the net
   within 40 um whose loads arrive closest before the target, and each
   gets a BUFx8 of its own, because a macro clock pin loads 25 fF, as
   much as about 55 flop clock pins. BUFx2 stages then bring each pin to
   30 ps before its reference: the earlier of its region's mean leaf
   arrival and the mean arrival of the registers that launch the SRAM's
   inputs, each of those taken by its offset from its own branch's
   mean, and never more than 10 ps before the region's mean. So a pin
   is aimed at 30 to 40 ps before its region's mean, and whole stages
   leave up to half a stage (about 9 ps) either way. Stages only delay,
   so a pin that comes out more than half a stage later than that first
   moves its BUFx8 one level up its region's tree, past group padding
   stages but never past a clock gate, at most twice. A moved BUFx8
   stays beside its macro, so its input wire can be longer than 40 um. The advance lends
   time to the SRAM read paths and saves hold repair on the SRAM inputs
   (see SRAM timing). Hold at an SRAM input is met against the
   registers that write it, and in run29 the FFT banks' writers stood
   21 to 23 ps before their branch's mean: measured from the branch
   alone, the banks came out 14 to 16 ps after their writers at the end
   of the clock stage, and 256 hold cells stood on their inputs.
3. The branches are matched on their mean leaf arrival. The latest
   branch, and any branch less than 15 ps short of it, gets no padding
   stage, and the centre buffer drives its arm directly. Every other
   branch gets BUFx16f stages beside the centre buffer, 3 um apart on
   the line towards its relay, gate or free tap, until its mean meets
   the latest. Each arm taken off the centre net speeds the arms left on
   it by about 15 ps, so a branch just short of the latest that gets a
   stage comes out after it. A stage at the far end of the arm would drive
   the long wire to the builder's clones of the free taps, which made
   its delay unpredictable. A stage is about 15 to 19 ps, and the last
   round rounds to the nearest stage, so the residual is at most half a
   stage.
4. Port registers more than 12 ps before the port registers' mean get
   BUFx2 stages of their own, and late ones move to an earlier net below
   the same gate (see Port budgets). The ECO stage trims them again on
   the routed extraction.

The ECO stage measures the branch means again on the routed extraction.
The latest branch first gives back whole stages, the one next to the
centre buffer first, down to the next branch's mean, rounded to the
nearest stage. A branch padded on placement can route late: in run13
CHEST kept three stages, came out 9.5 ps after the next branch and set
the insertion delay at 351.1 ps, and in run14 the ECO took one stage
off it. Then a branch more than one stage (15.5 ps) before the latest
gets more BUFx16f stages beside the centre buffer, rounded down, ahead
of the ECO's timing repair and route.

Trunk wiring
~~~~~~~~~~~~

The trunk nets run from the entry buffer to the centre, from the centre
through the padding stages and relays to the regional gates and free
taps. They carry a double-spacing rule at the
minimum width. The kit allows only a few wider widths (0.12 um on M4,
0.16 um on M6), forbids even multiples of the minimum and forbids bends
in wide M4 and M5, so a double-width trunk fails the deck. The short stub
from the pin to the entry buffer keeps the default rule.

The trunk is meant for M6 and M7, at about 12 ohm/um. OpenROAD's global
router takes one layer range for all clock nets (``set_routing_layers
-clock``), so the trunk routes on the clock layers M4 to M7 like the rest
of the tree. Nothing holds it to M6 and M7, and this is an open
deviation.

Budgets
~~~~~~~

The plan budgets the clk_dsp tree at the slow corner. Each table gives
the plan beside the tree as built in run14 (run record ``route9``,
commit 4ae13e6), measured by the own clock report on the routed
extraction at both corners. Where the regions differ, the range runs
over the five regions, with the region at each end.

.. list-table:: clk_dsp insertion (ps)
   :header-rows: 1

   * - item
     - plan, slow
     - run14, slow
     - run14, fast
   * - pin to the centre buffer output
     - part of the trunk
     - 71.7
     - 51.3
   * - padding stages beside the centre buffer
     - none on the latest branch
     - 0 (DEMAP) to 88.8 (TRACK, five stages)
     - 0 to 60.6
   * - arm and relay to the gate input
     - part of the trunk
     - 0.4 (CHEST) to 34.7 (FRONT)
     - 0.4 to 27.8
   * - trunk, pin to gate input
     - 130
     - 99.7 (DEMAP) to 165.6 (TRACK)
     - 72.4 to 116.7
   * - regional gate
     - 30
     - 18.5 (TRACK) to 25.4 (CHEST)
     - 11.2 to 14.7
   * - below the gate to the region's mean flop
     - not budgeted
     - 120.5 (TRACK) to 180.0 (DEMAP)
     - 83.0 to 119.1
   * - below the gate to the latest leaf
     - 165
     - 140.0 (FFT) to 202.5 (DEMAP)
     - 95.8 to 143.6
   * - latest leaf after its region's mean
     - not budgeted
     - 16.5 (FFT) to 37.3 (CHEST)
     - 12.8 (FRONT) to 36.6 (CHEST)
   * - insertion delay, limit 350
     - 325
     - 335.7 (CHEST)
     - 237.0 (CHEST)

The plan adds its lines on the latest branch, which carries no padding,
and comes to 130 + 30 + 165 = 325 ps, 25 ps under the limit for the
wire estimate. In run14 the branch without padding is DEMAP, and its
sum holds at 99.7 + 22.3 + 202.5 = 324.5 ps, with a shorter trunk and
a deeper tree than planned. The other branches are padded until their
mean leaf arrival meets the latest, so a short tree gets a long trunk.
TRACK reaches its gate at 165.6 ps through five stages, and without
the stages every trunk stays between 72.1 and 106.4 ps.

The insertion delay is set by CHEST. Its two stages bring its mean
to the others', but its latest leaves come 37.3 ps after that mean,
at 335.7 ps. Since the branches are matched on their means, the
insertion delay is the common mean plus the largest tail above a
region's mean, and a stage on a branch with a long tail raises it.
Every region's latest leaf must come within 350 ps, and the clock
report gives each region's latest leaf at both corners.

.. list-table:: clk_dsp skew (ps)
   :header-rows: 1

   * - item
     - plan
     - run14, slow
     - run14, fast
   * - spread of the flops inside a region, slow corner
     - 25
     - 22.9 (free) to 55.9 (CHEST)
     - 19.2 (FRONT) to 49.2 (CHEST)
   * - spread inside a region with its SRAM clock pins
     - not budgeted
     - 22.9 (free) to 66.2 (CHEST)
     - 22.2 (free) to 58.1 (CHEST)
   * - mean flop arrival between regions
     - 15 slow, 20 fast
     - 7.7
     - 11.8
   * - SRAM clock advance, region's mean flop arrival less its mean
       pin arrival
     - 25 (since run30: 30 to 40)
     - 3.2 (FFT) to 24.1 (FRONT)
     - 8.8 (FFT) to 16.2 (FRONT)
   * - SRAM clock advance, single pins
     - 25 (since run30: 30 to 40)
     - -0.9 (FFT, CHEST) to 28.9 (CHEST)
     - -5.7 (CHEST) to 21.5 (CHEST)
   * - margin for padding steps and the wire estimate
     - 15
     - not measured
     - not measured
   * - skew across all flops and SRAM clock pins, limit 80
     - 80
     - 66.2
     - 58.1

At the slow corner the plan adds up to 25 + 15 + 25 + 15 = 80 ps. Since
run30 an SRAM whose writers are early in their branch may stand up to
40 ps before its region's mean, and the sum reaches 95 ps where such an
SRAM's region also holds the latest flop; the limit is then held by the
measured figure, which the clock report gives on the routed extraction
at both corners. In
run14 the whole 66.2 ps lies inside CHEST, from the clock pin of
``u_chest.u_est_bank2`` (28.9 ps before CHEST's mean flop arrival) to
the ``u_chest.u_staging.lane_data`` flops (37.3 ps after it). No gated
region keeps its flops within 25 ps, while the region means use half
their line. FFT's SRAM pins run only 3.2 ps ahead of its mean, and one
pin each in FFT and CHEST arrives just after its region's mean. The
margin takes the padding residual of up to half a stage and the error
of the M5 estimate on arms that route partly on M6 and M7, at about
12 ohm/um.

Branch means are matched at the slow corner only. Every clk_dsp clock
cell is one flavour, so branches no longer drift apart at the fast
corner through a mix of SLVT and LVT stages. A branch made mostly of
cells and one made mostly of wire still scale differently, so the region
means must also agree within 20 ps at the fast corner, which the clock
report measures. There the spread inside a region and the SRAM advance
shrink with the cell delays, so the wider line still fits the limit.
Paths on the buses between regions are repaired for hold like any
other, and each run record lists the hold cells that repair placed on
them.

Checks
~~~~~~

Each rule of this section has its check. The last column names the row
of the design review (Review of the one-level gating and SLVT clock
plan) that the rule settles.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - rule
     - check
     - row
   * - every region's latest leaf within 350 ps at the slow corner
     - clock report, latest leaf of each region
     - E1
   * - clock cells as in the Clock cells table
     - the clock stage's log (gates made SLVT, clk_fe and clk_ring
       buffers kept LVT) and the SLVT share script
     - E2
   * - region means within 15 ps at the slow corner and 20 ps at the
       fast corner, hold met on the buses between regions
     - clock report at both corners, sign-off's hold at the fast corner,
       hold cells listed in the run record
     - E3
   * - skew within 80 ps, SRAM pins 25 ps ahead of their region
     - clock report on the routed extraction at both corners
     - E4
   * - DEMAP gates merged only on identical enables
     - gating equivalence check against the frozen RTL, and the bench
     - E5
   * - every local enable open in reset
     - four-state run after reset, and the bench's ``reset_dsp`` and
       ``gates`` runs
     - E6
   * - idle ratio at the typical corner (see Idle power)
     - idle-power script
     - E7
   * - regional enables meet setup at the slow corner
     - named-path report of the regional enables
     - E8

As built
~~~~~~~~

The first version of this structure (run records ``cts`` and ``cts2``,
with the trials of ``cts3`` kept off the flow) had LVT clock cells,
BUFx24 trunk buffers, local gates nested two deep and branch padding
matched at the platform's wire RC. Routed in run12 (run record
``route7``), it missed both limits at the slow corner with 543.5 ps of
insertion and 152.8 ps of skew. The study of run record ``cts4`` traced
that to padding matched on the wrong RC, large local gates hung deep in
the builder's tree and builder levels that are too slow in LVT.

The flow builds the second version described above, and the one-level
gating in FRONT is the matching RTL change. Routed in run13 (run record
``route8``) it missed the insertion limit by 1.1 ps at the slow corner
(351.1 ps, skew 78.9 ps). With the ECO that gives back the latest
branch's stages, run14 (run record ``route9``) meets both limits at both
corners: 335.7 ps and 66.2 ps at SS, 237.0 ps and 58.1 ps at FF. The
budget tables (Budgets) give the split. The insertion sum holds on the
branch without padding, but three lines do not. The trunk reaches
TRACK's gate at 165.6 ps (budget 130) through five padding stages, the
tree below the gate runs to 202.5 ps in DEMAP and 199.2 ps in CHEST
(budget 165), and the flops inside CHEST spread over 55.9 ps (budget
25), 66.2 ps with its SRAM clock pins, set by far leaf clusters such as
``u_chest.u_staging.lane_data``, 37 ps after CHEST's mean. FFT's SRAM
pins run 3.2 ps ahead of its mean, not 25 ps. What remains open:

- The trunk routes on M4 to M7, not on M6 and M7 alone.
- The named enable paths have not been listed from a run. The hold cells
  of release 1.0's final database are classified by path in the run
  record of release 1.1 (``eco1``).

Regional enables
~~~~~~~~~~~~~~~~

Each regional enable comes from a flop in ``gate_ctrl`` and must reach its
ICG within one cycle. The ICG latches the enable on the trunk clock at
its input (130 ps), while the enable flop is a leaf. The clock stage
places each enable flop, and any buffers between it and the gate, in a
row beside its gate, both before and after the tree builder runs. The
flop sits behind no gate. It hangs on the free branch of the side of the
die's centre line where placement put it, before it is moved, so it
counts in the free share and in the skew limit like any other leaf. Its
leaf is matched to the region means, so the path starts a gate and a subtree behind the
gate's clock, about 195 ps in the budget. The loss reaches about 247 ps
where a gate's clock pin is early and its enable flop's leaf late, for
example a flop at the 350 ps limit and a gate pin at 103 ps. Worked at
the slow corner with 5% derate and 27 ps uncertainty, and without credit
for the common part of the tree:

.. list-table:: enable path, slow corner (ps)
   :header-rows: 1

   * - figure
     - budget
     - largest loss
   * - enable flop clock, gate clock pin
     - 325, 130
     - 350, 103
   * - arrival: flop clock x 1.05, 63 clock-to-Q, 5 wire
     - 409
     - 436
   * - required: 909 + gate clock x 0.95, less 27 uncertainty and 45
       ICG setup
     - 961
     - 935
   * - slack
     - 551
     - 499

At 833 ps the required times and slacks are 76 ps less (475 and 423 ps).

The demand that decides the enable comes from busy flags, offers and SRAM
requests all over the block. If it were gathered in the same cycle as the
gate uses it, those paths would also start 195 ps behind and would cross
the die. ``gate_ctrl`` therefore decides one cycle ahead. The demand seen
in cycle k sets the flop beside the gate, and the flop opens the gate for
cycle k + 1, so a request raised in cycle k clocks its region at the end
of cycle k + 1. The gathering logic ends at that flop as an ordinary
leaf-to-leaf path.

clk_fe and clk_ring
~~~~~~~~~~~~~~~~~~~

``clk_fe`` enters on the west edge with the sample pins and clocks the
FIFO write side and the sample port registers. The FIFO's 64 storage
words (2,560 flops) are gated by their write enables, so between bursts
only the pointers and synchronizers are clocked. ``clk_ring`` enters on
the north edge and clocks the ring node. The tree builder builds both in
its clk_dsp call, and their buffers and gates are LVT (Clock cells).
Each tree must stay within 350 ps of insertion delay and 80 ps of skew.

In shift the three clock ports carry ``clk_test`` in phase. No scan chain
crosses from one tree to another, so shift timing never compares leaves of
two trees, and the SLVT clk_dsp tree never meets the LVT ones there.

Floorplan
---------

The core is 1.2 times as wide as it is tall and is sized for a starting
utilization of 56%. Utilization here counts the macros plus the
standard-cell area after scan replacement, before buffering, clock tree
and repair. The floorplan script takes the cell area from the
synthesized netlist, counting each plain flop as its scan twin. The plan
sized the outline from an estimated 7,000 um2 of cells:

.. list-table:: macro area
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram7_256x256``
     - 6
     - 33.25 x 84.0
     - 16,758.0
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - 702.2
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 561.8
   * - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 361.2
   * - total
     - 11
     -
     - 18,383.2

- core area: (7,000 + 18,383) / 0.56 = 45,327 um2
- core height: sqrt(45,327 / 1.2) = 194.35 um, rounded to 720 rows of
  0.27 um, 194.40 um
- core width: 1.2 x 194.40 = 233.28 um, 4,320 sites of 0.054 um
- die: a 2.16 um margin on every side, 237.60 x 198.72 um

The synthesized design is about twice the estimate. In the third
placement (commit 8183bc6) the cells take 14,691 um2 after scan
replacement. The same rule gives the outline that was fixed at RTL
freeze, from the floorplan of commit 6f790b8, and every run since has
used it:

.. list-table:: outline as built
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - core
     - 266.328 x 221.94, 4,932 sites by 822 rows
     - 59,109
   * - die
     - 270.648 x 226.26, with the 2.16 um margin
     - 61,237

Since the freeze the script keeps this outline and only reports the
utilization that the current netlist would give. Run12's netlist has
14,787 um2 of cells, which is 56.12% on this core. The macros take 31%
of the core, and nine tenths of that is the six 256x256 macros, so the
floorplan starts from where their buses go.

Macro placement
~~~~~~~~~~~~~~~

The data flow runs west to east. Samples enter on the west edge and soft
bits leave on the east edge, and each unit sits between the macros it
reads and the macros it writes.

.. list-table:: macro positions in run12, core coordinates of the lower-left corner (add 2.16 um for die coordinates)
   :header-rows: 1

   * - instance
     - x, y (um)
     - orientation
     - pins face
   * - ``u_est_bank0``
     - 85.752, 137.664
     - MY
     - east, into the north channel
   * - ``u_est_bank1``
     - 144.018, 137.664
     - R0
     - west, into the north channel
   * - ``u_est_bank2``
     - 85.752, 0
     - MY
     - east, into the south channel
   * - ``u_est_bank3``
     - 144.018, 0
     - R0
     - west, into the south channel
   * - ``u_var_table0``
     - 223.074, 137.664
     - R0
     - west, into the DEMAP column
   * - ``u_var_table1``
     - 223.074, 0
     - R0
     - west, into the DEMAP column
   * - ``u_sym_buf0``
     - 23.976, 112.32
     - MY
     - east, towards the FFT
   * - ``u_sym_buf1``
     - 23.976, 67.2
     - MY
     - east, towards the FFT
   * - ``u_fft_bank0``
     - 67.878, 112.32
     - R0
     - west, towards the FFT
   * - ``u_fft_bank1``
     - 67.878, 75.84
     - R0
     - west, towards the FFT
   * - ``u_loop_state``
     - 0, 178.176
     - MY
     - east, towards TRACK

Every kit macro has its pins on one edge, the west edge in R0, so MY
turns them east. The estimate banks form two pairs between x = 85.8 and
177.3 um, the pair of banks 0 and 1 against the north edge and the pair
of banks 2 and 3 flush with the south edge. The two banks of a pair face
each other across a 25 um channel. The channel holds the pair's address
and write registers, the read-data capture flops and the 2:1 read mux, so
only one 256-bit read bus and one 256-bit write bus leave each channel,
through its mouth, for the centre band between the pairs, where the
smoother sits. The variance tables stand north and south near the east
edge, with their pins facing west into the DEMAP column and a 10 um
strip left east of them for the packer and the soft-bit pins. FRONT, FFT
and TRACK share the west third with the five small macros. The symbol
buffers face the FFT from the west and the FFT banks face it from the
east, so the FFT logic sits in the column between them. The loop-state
macro sits in the north-west corner, 22 um below the north edge to keep
the ring pins' nets clear, with its pins towards TRACK.

The script derives every position from the core size. The estimate pairs
start at 32.2% of the core width, the variance tables stand 10 um plus a
bank width from the east edge, and the symbol buffers and FFT banks
stand 1.5 um above and below the core's mid-height. x is rounded to the
0.054 um site grid. y is rounded down to the 0.27 um row grid and then
down again to a multiple of 48 nm, the M4 track grid. A kit macro's M4
pins sit 60 nm above a multiple of the M4 pitch inside the macro, and on
a macro off that grid they fall between tracks, where the detailed
router failed to reach some of them (DRT-0255, run record ``route2``).
The two roundings leave the north macros 0.28 um below the core's north
edge rather than flush with it.

The FFT banks are the one departure from the plan's proportions. They
stand 17.9 um west of the estimate pairs, which leaves 9.5 um between
the macros (6.5 um between their halos) where the plan had 5.6 um. At
that x the M9 VDD strap at die x = 70.36 um and the VSS strap at
76.36 um both cross the banks, and the banks need both to reach their
supplies (Power).

.. list-table:: channels and columns in run12
   :header-rows: 1

   * - space
     - width (um)
     - holds
   * - estimate channels, north and south
     - 144.018 - 119.002 = 25.0 between pin edges, 22.0 inside the halos
     - pin registers of a bank pair (about 1,050) and the pair's read mux
   * - centre band
     - 137.664 - 84.0 = 53.7
     - CHEST smoother, the clk_dsp trunk
   * - DEMAP column
     - 223.074 - 177.268 = 45.8
     - DEMAP, variance-table pin registers
   * - east strip
     - 266.328 - 256.324 = 10.0
     - packer, soft-bit port registers
   * - FFT column
     - 67.878 - 32.336 = 35.5
     - FFT datapath

The plan had a 26.4 um centre band, a 23.4 um DEMAP column and a 28.7 um
FFT column at the estimated outline. The core grew with the cell area
while the macros kept their size, so the bands between the macros more
than doubled.

Every macro has a 1.5 um halo. The tap insertion cuts the rows back
1.5 um around each macro, so no standard cell can be placed there. The
estimate channels and the DEMAP column hold pin-edge registers and
muxes, so they carry no blockage. The plan also put soft blockages on
the slots between the two symbol buffers and between the two FFT banks,
on the slots between each FFT bank and the estimate bank beside it, and
at the channel mouths. None of them was built, and the floorplan script
places no blockage at all. The halos alone close the slots between the
symbol buffers (3.12 um) and between the FFT banks (2.88 um). The slots
beside the FFT banks and the channel mouths are open to the placer. The
flow scripts give no reason for leaving those blockages out. Every
global route in the run table so far has ended without overflow.

Pins
~~~~

Pins are 24 nm wide and 84 nm deep, on the die edge (``clk_dsp`` is
240 nm deep). The floorplan script gives each group an edge, a layer and
a span. The pin placer then puts every pin of the group inside that span,
near the logic it serves, at the minimum distance of 0.5 um, which the
48 nm track grid turns into a pitch of 0.528 um. Positions run from the
die's lower-left corner.

.. list-table:: pins in run12
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
     - span allowed
     - span used (um)
   * - east
     - ``sb_*``
     - 138
     - M4
     - 5% to 95% of the die height
     - y = 44.56 to 116.89
   * - west
     - ``smp_*``, ``clk_fe``, ``rst_fe_n``
     - 44
     - M4
     - 30% to 70% of the die height
     - y = 101.58 to 124.28
   * - north
     - ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - 68
     - M5
     - x = 5 to 70 um
     - x = 34.52 to 69.90
   * - south
     - ``rst_dsp_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 35
     - M5
     - x = 5 to 70 um
     - x = 5.48 to 13.40 (``scan_in``), 60.40 to 69.90 (the rest)
   * - south
     - ``clk_dsp``
     - 1
     - M5
     - centre of the south estimate channel
     - x = 133.69

The plan spread each group over its whole span, at pitches of 1.3 um
(east), 1.8 um (west), 1.0 um (north) and 1.9 um (south). The flow asks
the pin placer only for the span and the minimum distance, so the groups
are packed at 0.528 um instead, and the east group uses 72 um of the
204 um it is allowed. Every pin still sits on an M4 or M5 track.

``clk_dsp`` is placed on its own, at the centre of the channel between
``u_est_bank2`` and ``u_est_bank3`` (die x = 121.16 to 146.18 um). The
plan's x = 123 um is the same point at the estimated outline.

Power
-----

The standard-cell rails run on M1 and M2. Above them the block has its
own top grid of 1.6 um straps on M9, 22 for VDD at die x = 10.36 + 12k
um and 22 for VSS at x = 4.36 + 12k um (k = 0 to 21). Each net repeats
every 12 um, the two nets stand 6 um apart, and each strap runs the
height of the core. These straps are the block's supply pins. Each rail
reaches the strap of its own net through a stack from M2 to M9 that is
two cuts wide. M8 carries straps only over the SRAMs. The router is
given M2 to M7 for signals and M4 to M7 for clocks, inside the M1 to M7
that the limits allow.

The SRAM supply pins are M4 bars. M5 straps 0.12 um wide cross them,
each net every 4.8 um, and M8 straps 1.6 um wide cross the M5 straps,
each net every 9.6 um, and run on to the M9 straps above. The FFT
register files are only 8.36 um wide, and with the 4.8 um M5 pitch their
M8 straps spanned under 5 um per net, so their VDD met no M9 strap and
sign-off's grid check found it cut off (run record ``logic1``). Over
these two macros the M5 straps are therefore 3.9 um apart, which gives
M8 straps 7.9 um long, and the floorplan places the banks under one M9
strap of each net (Macro placement). Each M5-to-M8 stack is held to four
rows so that its M6 pad stays under the deck's 640 nm (M6.W.2). Every
stack uses a cut pitch of 0.114 um, because the grid generator's default
arrays put V6 cuts 34 nm apart and the deck asks for 45 nm (run record
``grid_drc``).

Besides the 22 straps, VSS has four short M9 pieces that the grid
generator added, 0.4 um wide at x = 80.56 um between the FFT banks and
the estimate banks, and 0.8 um wide at x = 265.96 um east of the
variance tables. The abstract lists them with the straps, so VSS has 26
pin shapes and VDD 22.

The plan had a mesh of 1.6 um straps at a 24 um pitch on both M8 and M9,
fed by stacks as wide as the straps. The build departs from it in three
ways:

- The M9 straps of each net stand 12 um apart rather than 24 um. The
  power script gives the 80 ohm stack as the reason, and 12 um is well
  inside the 30 um that the drop estimate below allows.
- The core has no M8 straps, and the rails join M9 directly. The flow
  scripts give no reason. The change came with commit 9f443c4, whose
  message says that the new grid removed the grid generator's
  unrepairable channels. No run record covers it.
- The stacks are two cuts wide. A stack as wide as the strap put a
  1.6 um pad on M3 to M8 at every rail, which walled off M3 and the pins
  of the cells below. The first detailed route kept about 17,000 M3
  shorts there after two passes (run record ``route2``).

The kit's RC table has no entry for M8 and M9, which stops OpenROAD's
drop analysis (PSM-0021), so the finish stage gives them the extraction
rules' values. Sign-off's drop check does not use those values. It sets
every layer's resistance from the kit itself, whatever the database
holds.

The limit is 3% of 0.7 V, 21 mV, on each rail. The block is hardened
flat, so there is no level below it. The chip's path from its bumps to
the block's M9 straps adds to the block's own drop, though, so the 21 mV
is shared with the chip. Sign-off feeds every M9 pin shape at 0.7 V, so
its figure is the block's share alone.

The limits count every macro as active, at 4 mW (5.7 mA) for each
256x256 macro and 1.5 mW (2.1 mA) for each smaller one, 31.5 mW or 45 mA
in all. Sign-off adds these stated figures to each macro's power in the
workload run, which it takes from the typical-only SRAM views. The
macros are therefore counted at 53.7 mW (76.7 mA) in the drop analysis,
22.2 mW more than the stated figures alone, and with the standard cells'
23.2 mW the block draws 76.8 mW, about 110 mA. The integration notes
give each macro's share.

.. list-table:: static drop in run12's sign-off (estimate, SRAM power from the typical views)
   :header-rows: 1

   * - rail
     - drop
     - worst at
     - left of the 21 mV for the chip
   * - VDD
     - 1.64% (11.5 mV)
     - ``u_fft_bank0``
     - 9.5 mV
   * - VSS
     - 1.28% (8.95 mV)
     - ``u_fft_bank0``
     - 12.0 mV

The worst drop is at an FFT bank, the densest load in the block. A
register file counts 6.0 mW over 281 um2, about 21 uW/um2,
while an estimate bank counts 5.3 mW over 2,793 um2, about 1.9 uW/um2.

The M9 pitch is set by the via stack. A single-cut stack from M2 to M9 is
about 80 ohm (V2 to V8 in the flow's RC table), and the two-cut stacks
as built about half that. Each stack feeds the rail segment between two
straps of its net, and the furthest cell sits halfway along it. A VDD
rail every 0.54 um carries 0.77 uA per um of length for each uW/um2 of
local power density. Per uW/um2 that gives:

.. list-table:: drop per uW/um2 of local density
   :header-rows: 1

   * - strap pitch, each net
     - via stack
     - M1 and M2 rails to the midpoint
     - total
   * - 12 um, two-cut stacks (as built)
     - 0.4 mV
     - 0.4 mV
     - 0.8 mV
   * - 24 um, single-cut stacks
     - 1.5 mV
     - 1.5 mV
     - 3.0 mV
   * - 30 um, single-cut stacks
     - 1.9 mV
     - 2.4 mV
     - 4.3 mV

The stack term grows with the pitch and the rail term with its square.
At 24 um the rails and stacks alone would reach 21 mV at about 7 uW/um2,
and at 30 um at about 5 uW/um2. At 12 um with two-cut stacks they reach
it only at about 28 uW/um2. Beyond about 30 um the margin left for the
mesh goes quickly, so the plan kept the pitch at or below that. These
are hand estimates. The sign-off figures above are the measured ones,
and they too are estimates, because they rest on the typical-only SRAM
views.

Idle power
~~~~~~~~~~

Idle power is the standard-cell power with all five gates closed and all
clocks running, taken from the idle window at the end of the workload
run. It must be at most 15% of the standard-cell power of the sustained
workload. The workload is link-bound, with one stream-symbol every 806
cycles, so most regions are closed for much of it:

.. list-table::
   :header-rows: 1

   * - region
     - cycles open a stream-symbol
     - share of 806
   * - FFT
     - 640, one pass
     - 79%
   * - DEMAP
     - about 72, 64 subcarriers at one a cycle plus its pipeline
     - 9%
   * - CHEST
     - about 24, its read-update-write chain (eight reads, eight writes)
     - 3%

FRONT is open for most of every burst, because a sample arrives every
three cycles. CHEST is also open while it stages the 64 data bins during
the FFT's last stage and while DEMAP takes its eight words, each about 64
cycles. That raises the full-load figure, so counting the chain alone
keeps the estimate on the safe side.

The denominator is therefore much smaller than the block's size suggests,
and what runs in idle must be kept small. The FIFO storage words are
gated by their write enables, the packer's registers by their load
enables, and at most 5% of the clk_dsp flops run free.

Both figures are taken at the typical corner (TT, 0.7 V, 25 C), the
corner of sign-off's power check and the only corner of the SRAM
views.
Leakage counts in both. Flops are LVT and logic is LVT and RVT at
synthesis. SLVT enters through timing repair and the clk_dsp clock cells
(Clock cells), at most 32% of the placed cells together (fill and taps
aside). At TT an SLVT clock cell leaks about ten times as much as its
LVT twin:

.. list-table:: BUFx16f leakage (nW)
   :header-rows: 1

   * - corner
     - LVT
     - SLVT
   * - TT, 25 C
     - 10.1
     - 102.1
   * - SS, 100 C
     - 96.7
     - 615.8

Run12's final database holds 2,021 clk_dsp clock cells that drive a
clock (buffers and gates, dummy loads aside). Made SLVT, they would add
about 117 uW of leakage at TT, which moves run12's ratio from 6.5%
(1.512 mW against 23.170 mW) to about 7.0%. This is an estimate from the
kit's leakage and run12's tree, not a run of the second version. The
ratio is estimated at first placement from the workload's activity and
measured at sign-off.

Port budgets
------------

Every port budget is counted from the mean clock arrival of the port's
clock (the constraints reference the register nearest that mean), so
insertion delay cancels and only the port register's offset from the
mean counts. What is left inside the block is the period less the budget
and the 27 ps setup uncertainty. The last column divides that by 1.05 for
the 5% late derate. The budgets are the same in both grades, so the
1.2 GHz grade leaves 76 ps less inside for clk_dsp ports (the 1.1 GHz
figures in parentheses).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside
     - at 5% derate
   * - ``smp_valid``, ``smp_data``, ``smp_tag``, ``smp_last``
     - clk_fe, 2,712 ps
     - 1,200 ps in
     - 1,485 ps
     - 1,414 ps
   * - ``smp_ready``
     - clk_fe, 2,712 ps
     - 1,200 ps out
     - 1,485 ps
     - 1,414 ps
   * - ``sb_valid``, ``sb_data``, ``sb_tag``, ``sb_last``
     - clk_dsp, 833 ps (909 ps)
     - 450 ps out
     - 356 ps (432 ps)
     - 339 ps (411 ps)
   * - ``sb_ready``
     - clk_dsp, 833 ps (909 ps)
     - 450 ps in
     - 356 ps (432 ps)
     - 339 ps (411 ps)
   * - ``ring_in_*``, ``ring_out_*``
     - clk_ring, 10 ns
     - 4,500 ps each way
     - 5,473 ps
     - 5,212 ps
   * - ``scan_in[15:2]``, ``scan_out[15:2]``, func
     - clk_dsp, 833 ps (909 ps)
     - 300 ps each way
     - 506 ps (582 ps)
     - 482 ps (554 ps)
   * - ``scan_in[0]``, ``scan_out[0]``, func
     - clk_fe, 2,712 ps
     - 300 ps each way
     - 2,385 ps
     - 2,271 ps
   * - ``scan_in[1]``, ``scan_out[1]``, func
     - clk_ring, 10 ns
     - 300 ps each way
     - 9,673 ps
     - 9,212 ps
   * - every port but the resets, ``scan_en`` and ``test_mode``, shift
     - the test clock on the port's own tree, 10 ns
     - 3,000 ps each way
     - 6,973 ps
     - 6,641 ps

In func each scan port is timed against the clock of its chain. In shift
each port is timed against the test clock on its own domain's clock pin
(``clk_test`` on ``clk_dsp``, and one each on ``clk_fe`` and
``clk_ring``).

Every port is registered at the boundary except ``sb_ready``, so only the
soft-bit side is tight. Placement also puts a buffer of its own on every
input and output except the clocks, because the fourth route's sign-off
found five ports that met logic directly (the three resets, ``sb_ready``
and ``scan_out[9]``). In run12 the 137 soft-bit output flops sit in the
east strip (die x = 264.2 to 267.0 um), and each reaches its pin through
an inverter, since the scan flops have only an inverted output, and the
port buffer (``sb_last``, whose flop sits 69 um from its pin, through one
more buffer). 411 ps covers the clock-to-Q of about 63 ps, those two cells
and the wire to the pin with room to spare.

``sb_ready`` drives the load enable of the output registers directly,
through ``sb_ready OR NOT sb_valid``. A registered copy would act on the
previous cycle's ready and would either repeat a word that was taken or
drop one that was not. The enable fans out to 137 output registers and
the two-word skid buffer's select. At the slow corner the OR gate, a
three-level buffer tree, the enable mux and the flop setup take about
150 ps, which leaves about 260 ps for the wire from the east pin.

The minimum delays are 0 ps, so a port register's input path must be
longer than its hold time plus 8 ps plus any lateness against the mean.
Only the registers beside the pins are at risk.

SRAM timing
-----------

The kit's SRAM views are typical only and are read unchanged at every
corner. The constraints therefore derate the macros' own delays by 10%
each way. Every figure in this section rests on those views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock to output
     - 218 ps, 240 ps with the late derate
   * - setup, every input
     - 50 ps
   * - hold, every input
     - 50 ps
   * - clock pin
     - 25 fF

The read path goes from the macro into a capture flop at its pin edge.
With a 25 ps clock advance the data arrives at -25 + 240 = 215 ps
(-40 + 240 = 200 ps at the largest advance since run30),
against 909 - 27 = 882 ps less the flop's setup, so more than 600 ps
remain for the wire after derate on the tree. The input path from a leaf
flop has 909 - 25 - 27 - 50 = 807 ps less the 63 ps clock-to-Q, about 700
ps after derate. Neither is a concern, and the advance costs the input
side only what it lends the read side. At 833 ps each side has 76 ps
less, still more than 500 ps for the read path's wire and about 620 ps for
the input path.

Hold on the SRAM inputs is the real cost. At the fast corner a flop's
clock-to-Q is about 30 ps (28.5 ps with the early derate), while the
macro asks for 50 ps of hold plus 8 ps of uncertainty. What counts is
the advance over the registers that write the SRAM, which the clock
stage sets to 30 ps at the slow corner where it can (Clock structure,
Padding). Run14's single pins kept about three quarters of their
advance at the fast corner, and a 20 ps advance at the fast corner
leaves about 58 - 20 - 28.5 = 10 ps to pad,
at most one delay cell (11 to 17 ps at the fast corner) on each of the
1,909 SRAM inputs that logic drives. The other 132 of the 2,041, on the
FFT banks, are tied to constants and need none. Without the advance it
would be about 29 ps, two cells an input. The roughly 1,900 delay cells
are counted in the placed total.

Verification
------------

The bit-exact Python model under ``model/`` follows this specification
unit by unit and writes the test cases into ``tests/cases/``. The cases
and the model's own results are described in the "Reference model" and
"Test cases" notes. The self-checking top-level testbench reads a case
with ``$readmemh``, drives the sample port and the ring at their own clock
rates, and compares every soft-bit word bit for bit, in order. After the
last word it reads back the loop-state words and counters that the case
lists. It is written from this specification and the interface document,
not from the RTL. One run is selected with ``+test=NAME``. The twelve
runs together must finish in under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``workload``
     - workload
     - sustained tracking at full clock rates, with back-to-back streams on
       one estimate pair. It prints ``FIGURE symbol_cycles N``, the mean
       clk_dsp cycles between the last words of consecutive stream-symbols
       in steady state (at most 996), and ends with an idle window of
       2,200 cycles for the idle-power figure. Its activity is the
       workload for power.
   * - ``scan``
     - scan
     - acquisition of eight streams and rejection of a noise-only one. It
       prints ``FIGURE scan_symbol_cycles N``, the mean clk_dsp cycles
       between the first accepted samples of consecutive bursts (at most
       2,560).
   * - ``backpressure``
     - workload
     - ``sb_ready`` driven low in varying patterns, with no word lost or
       repeated
   * - ``tags``
     - tags
     - all 128 tags, in shuffled order
   * - ``malformed``
     - malformed
     - short, long and tag-changing bursts dropped whole and counted, and
       bursts of streams in modes 0 and 3
   * - ``reset_fe``
     - reset_pre, reset_post
     - clk_fe reset in mid-burst with a word offered throughout, output
       stopping at a symbol boundary, and a word in the first cycle after
       the reset
   * - ``reset_dsp``
     - reset_pre, reset_post
     - clk_dsp reset in mid-burst with a ring write in flight (answered
       aborted or done), a request during the reset (answered in reset)
       and in the first cycle after it, settings and counters back to
       reset, the loop-state clear, and the tail of the cut burst dropped
   * - ``reset_ring``
     - reset_pre, reset_post
     - clk_ring reset in the middle of an output symbol with an access in
       flight, abandoned without a response, a request in the first cycle
       after, and every setting and the first case's output unchanged bit
       for bit
   * - ``ring``
     - none
     - reset values, reads and writes, read-only registers, unknown
       addresses, loop-state words, a second request during an access,
       forwarding of other nodes' packets, and 5 ns clk_dsp resets during
       a ring write
   * - ``gates``
     - workload
     - forced gate patterns during traffic (DEMAP left to close while
       CHEST offers, TRACK closed at a burst start, all open, gating off),
       every gate closing when idle, and a clk_dsp reset with every region
       closed
   * - ``sync``
     - sync
     - training-word sync from ``sync`` = 0, one stream locked half a turn
       away
   * - ``busy``
     - busy
     - two bursts of one stream back to back, the second waiting for the
       first one's loop-state write-back

Sign-off is the installed ``signoff`` command, configured in
``signoff/`` for this block with the locked limits. It runs the testbench
on the RTL and the netlists, coverage and mutants, equivalence,
clock-domain crossings, timing in both modes at both corners, the port
budgets and skew at the port registers, and the physical checks including
static IR drop. Our own scripts cover the rest:

- a scan shift simulation through all 16 chains
- a short four-state Icarus run in which no control output is unknown
  after reset
- per-region gate latency, leaf insertion and skew for every clock
- the gated share of clk_dsp flops (at least 85%) and the free share (at
  most 5%)
- the idle-power ratio, the SLVT share and the starting utilization
- in CI, the placed design and the flow's settings against this
  floorplan: utilization, keep-outs, pin sides, macro orientation, scan
  chains and routing layers

The block is flat, so no timing across a hierarchy is needed. A target
that is not met yet stands in ``signoff/pending`` with its figure.
