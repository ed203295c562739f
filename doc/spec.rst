Aisle-DEMOD specification
=========================

Aisle-DEMOD is the OFDM demodulator of an all-digital AM IBOC receiver.
One engine is time-shared over up to 128 station streams. The channelizer
hands it one symbol of one stream at a time (a burst), and the engine
returns soft bits for the deinterleaver. The block is hardened flat in
ASAP7 as one level, ``aisle_demod``, at 1.1 GHz, with about 50,000 placed
standard cells and 11 SRAM macros.

Pilot phase tracking follows "Design and Implementation of an All-CMOS
802.11a Wireless LAN Chipset" (section Baseband Transceiver), and the
gated clock plan follows the closing section of the same paper on the
baseband and MAC chip. The ports, registers and their rules are in
the interface document (``doc/interface.rst``). This document gives the
arithmetic, the data flow, the clocking, the floorplan and the budgets.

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
     - cells (plan)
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
     - four trial FFT passes; TRACK decides found or not found; no output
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
symbol window starts at ``w0 = 7 + t_int``. Output sample ``i`` (0..255)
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
its loop-state word becomes ``mode`` = 2, ``f = (4*m + q) * 64``, and
every other field 0. Otherwise the word is written back unchanged.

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

Loop filter
~~~~~~~~~~~

With gains ``KP``, ``KI`` and ``KT`` (shifts) from the settings, after a
tracking pass:

- ``theta' = (theta + 270*f + (a >>> KP)) mod 2**16``
- ``f' = sat16(f + (a >>> KI))``
- ``t' = t - (b >>> KT)``, computed at full width and clamped to
  -1536..1535; a clamp sets ``tlim`` and increments the timing-limit
  counter, and ``tlim`` stays set until the host writes the word

``a`` and ``b`` are taken as signed 16-bit values. Note that the
integral step reaches the next ``theta`` multiplied by 270, so the loop is
stable only when ``2**KI`` is well above ``135 * 2**KP``. The reset gains
(``KP`` 0, ``KI`` 8, ``KT`` 2) keep the residual phase at about 200 phase
units RMS in the model's workload.

The timing clamp keeps the window inside the burst. A stream whose timing
reaches the clamp needs its burst start moved by the channelizer: the
host reads ``t`` and ``tlim`` from the stream's loop-state word, asks the
channelizer to move the stream's bursts by ``t_int`` whole samples, and
writes the word back with ``t_int`` = 0, ``tlim`` = 0 and ``theta``
advanced by ``t_int*f`` (the phase that the NCO would have gained over
the moved samples).

Training-word sync
~~~~~~~~~~~~~~~~~~

``hist`` keeps the last eight training-bit decisions, newest in bit 0
(``1`` for ``dbit`` = -1). After each tracking pass
``hist' = (hist << 1 | (dbit < 0)) & 0xFF``.

- Not synchronized (``sync`` = 0): if ``hist'`` equals ``H(c)`` or its
  complement for some ``c``, where bit ``j`` of ``H(c)`` is bit
  ``(c - j) mod 8`` of ``TRAIN``, the symbol just received was symbol
  ``c`` of the block. ``sync`` becomes 1 and this symbol is processed as
  symbol ``c``. ``TRAIN`` = 0x17 makes that ``c`` unique.
- Synchronized: the symbol is symbol ``cnt`` of the block.
- In both cases a processed symbol leaves ``cnt' = (c + 1) mod 8``. An
  unsynchronized symbol with no match leaves ``cnt`` unchanged.

Only a synchronized symbol goes on to CHEST and DEMAP. Sync is not lost
by the engine; the host restarts a stream by writing its loop-state word.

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
becomes 1 and ``var_valid`` becomes the ``est_valid`` that the symbol
started with. The first symbol's estimate is its own measurement, so a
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

Soft bits
~~~~~~~~~

For each data subcarrier:

- ``Z.I = rnd(Y.I*G.I + Y.Q*G.Q, 6)``, ``Z.Q = rnd(Y.Q*G.I - Y.I*G.Q, 6)``
- ``g = rnd(G.I**2 + G.Q**2, 6)``
- on each axis ``z`` (I, then Q): ``l0 = z``, ``l1 = g - |l0|``,
  ``l2 = (g >>> 1) - |l1|``

The weight comes from ``U' = max(U_d, 1)``: ``e = floor(log2(U'))``,
``m = (U' << (15 - e)) >> 10`` (32..63), ``w = round(2**18 / m)`` (Python
``round``). Each LLR is ``sat8(rnd(sat20(l) * w, e + 12))``. A positive
LLR favours bit 0. With the model's workload about a fifth of the LLRs
saturate and a quarter lie below 16.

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
     - the timing reached its clamp
   * - 46:44
     - reserved
     - written 0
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
     - 909 ps
     - all processing, five gated regions and one free-running branch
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
