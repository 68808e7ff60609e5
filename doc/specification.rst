longyan-ec specification
========================

longyan-ec cancels the transmitter's own signal that couples back into the
receive antenna of an FM and DAB on-channel transposer. Both the received
stream and the transmit reference are split into 64 subbands by polyphase
analysis banks. In every subband a complex NLMS filter of 32 taps estimates
the coupling from the reference history and subtracts it from the received
subband sample. A synthesis bank rebuilds the cancelled stream for the
up-converter.

The block is one flat level, ``longyan_ec``, in sky130hd with the kit's
OpenRAM macros. The ports, registers and stream protocol are specified in
the interface specification (``doc/interface.rst``).

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Sample rate
     - 8.192 Msps per stream
     - requirements
   * - clk
     - 106.496 MHz, period 9.389 ns
     - 13 x 8.192 MHz, period rounded down
   * - aclk
     - 53.248 MHz, period 18.778 ns
     - clk / 2, rising edges on even clk edges
   * - Shift clock
     - 25 MHz (40 ns) on clk and aclk
     - requirements
   * - Sample slot
     - 13 clk cycles
     - one sample per stream per slot
   * - Frame
     - 48 slots, 624 cycles
     - decimation 48
   * - Subbands
     - 64
     - requirements
   * - Lanes
     - ``LANES`` = 4 (2 to 4)
     - sizing parameter
   * - Taps per subband
     - 8 x ``LANES``
     - each lane holds 8 taps of every subband
   * - Lane pass
     - 64 x 9 cycles of reads, 585 with the last history write
     - 8 tap cycles and one history write per subband

Number formats
--------------

Samples, subband values, taps and history words are complex, 16-bit two's
complement, packed with the in-phase part in bits 31:16 and the quadrature
part in bits 15:0. We read them as Q1.15. The prototype has 512 signed
16-bit coefficients ``c[i]`` (Q1.15). Coefficient word ``a`` (0 to 255)
holds ``c[2a]`` in bits 15:0 and ``c[2a+1]`` in bits 31:16.

Rounding is always "round half up" on an arithmetic shift::

    rnd(x, n) = (x + 2^(n-1)) >>> n        (n >= 1)
    rnd(x, 0) = x

``sat16`` clamps to -32768..32767 and ``sym16`` to -32767..32767. Every
product and sum ahead of a rounding step is exact; the widths below are
large enough that no intermediate value wraps.

Analysis bank
-------------

Frame ``n`` consists of the samples of slots 0 to 47 of that frame, sample
indices ``48n`` to ``48n + 47`` counted from slot 0, the slot of the
rx_valid that sets the grid. Its window is the last 512 samples of each stream, oldest first::

    b[i] = x[48n + 47 - 511 + i]          i = 0..511  (x of negative index is 0)

Windowing (one sum per stream and component)::

    v[k] = sat16(rnd(sum over j=0..7 of c[64j + k] * b[64j + k], 15))   k = 0..63

Transform: a 64-point radix-4 decimation-in-frequency FFT in three stages,
scaled by one half per stage, so that ``X = DFT(v) / 8`` apart from
rounding. Stage ``t`` (t = 0, 1, 2) has span ``L = 16, 4, 1``. For every
group base ``g`` (a multiple of ``4L``) and index ``i`` (0 to L-1) the four
operands are ``a_q = A[g + qL + i]``, q = 0..3. The butterfly is::

    s0 = a0 + a2        s1 = a1 + a3
    d0 = a0 - a2        d1 = a1 - a3
    b0 = s0 + s1
    b2 = s0 - s1
    b1 = d0 - j*d1      (forward)       d0 + j*d1   (inverse)
    b3 = d0 + j*d1      (forward)       d0 - j*d1   (inverse)

and each output is turned by a twiddle factor and scaled::

    m   = q * i * (16 / L)                 (0..45)
    W   = (C[m], S[m])                     forward
    W   = (C[m], -S[m])                    inverse
    p   = b_q * W                          (exact complex product)
    A[g + qL + i] = (sat16(rnd(Re p, 16)), sat16(rnd(Im p, 16)))

with ``C[m] = round(32767 cos(2 pi m / 64))`` and
``S[m] = round(-32767 sin(2 pi m / 64))`` (round to nearest, halves away
from zero). The twiddle for ``m = 0`` is ``(32767, 0)`` and is multiplied
like any other, so the hardware has one data path. After the last stage
``X[s]`` stands at position ``r(s)``, where ``r`` reverses the three
base-4 digits of ``s``.

NLMS pass
---------

Subbands are processed in position order: position ``k`` (0 to 63) holds
subband ``s = r(k)``. Every per-subband store (history, taps, the g store)
is addressed by position. For one subband at frame ``n``, with ``x`` the
reference subband sequence and ``d`` the received one:

Update of frame n-1, with ``g`` and ``sh`` stored by frame n-1::

    p    = x[n-1-t] * (g_r + j g_i)               (exact, 33 bits)
    w[t] = sat16(w[t] + rnd(p, sh + 2))           per component, t = 0..31

Filter of frame n, with the updated taps::

    y    = sum over t=0..31 of conj(w[t]) * x[n-t]          (exact, 40 bits)
    P    = sum over t=0..31 of |x[n-t]|^2                   (exact, 37 bits, unsigned)
    e    = sym16(rnd((d[n] << 15) - y, 15))                 per component

Step for frame n+1::

    D    = P + DELTA;  D = max(D, 2^15)
    L    = position of the leading one of D                 (15..36)
    m    = D >> (L - 15)                                     (2^15 <= m < 2^16)
    r    = min(floor(2^31 / m), 65535)
    g_r  = sat16(rnd(MU *  e_r * r, 30))
    g_i  = sat16(rnd(MU * -e_i * r, 30))
    sh   = L - 15                                            (0..21)

``e`` goes to synthesis as the cancelled subband sample ``Y[s]``. ``MU``
(16-bit, unsigned, mu = MU / 65536) and ``DELTA`` (32-bit, unsigned, in
units of 2^-30 of power) are the register values, taken once for each
lane pass, on lane_pre (LS - 8). This is complex NLMS with ``y = w^H x``
and the step ``mu conj(e) x / (delta + P)``: the update of frame n uses the error and
the history of frame n-1, so that each tap and each history word is read
once per frame. ``P`` is computed afresh in every frame from the 32 filter
samples and carries no state.

Tap ``t`` belongs to lane ``t / 8``. Each lane keeps, for every position,
the eight history samples ``x[n-1-t]`` of its taps as a circular buffer of
eight words. At tap ``t`` the lane reads ``x[n-1-t]`` and ``w[t]``, forms
the new tap, writes it back and pairs it with ``x[n-t]``, which is the
previous read of the same lane. For the lane's first tap that sample is the
last read of the lane to the west (or the new sample ``X_ref[s]`` for lane
0); it arrives ten cycles into the position, so that product is formed on
the update multiplier in its free ninth cycle of the next slot.
Sums are exact, so the order of products does not change the result. After
its last read each lane writes the sample handed in from the west over its
oldest slot; lane 0 writes ``X_ref[s]``. That write takes the ninth cycle
of the next position, and the last one follows the pass at LS + 584, so a
pass holds hist from LS to LS + 584, well clear of the next pass at
LS + 624. The first read of a pass is issued ahead, in the first cycle after
the previous pass or clearing pass, and held in the capture flop, because
lane_start itself comes too late to set up an address for cycle LS.

The partial products ``y`` and powers ``P`` of the lanes add along a chain
from lane 0 to the last lane, with one register stage per lane. ``u_norm``
sits at the east end. It forms ``e`` and the step (with two sequential
dividers that take alternate positions), keeps ``g`` and ``sh`` for all 64
positions in a register file, and broadcasts them west with one register
stage per lane for the next frame's pass.

Clearing pass
-------------

After rst_n is released, on a clear command and on every enable, a
clearing pass writes zero to every word of hist, taps, dl_rx, dl_ref and
ovl and to the g store, in 512 cycles with all memories at once. Frames are
processed only after it: the first rx_valid after the pass sets the sample
grid. fft_a and fft_s are written before they are read in every frame and
are not cleared. Disabling the canceller stops every engine at once; the
next enable clears again, so nothing of an earlier run reaches the output.

From metal revision 1 on, the start of a clearing pass also sets the clip
flag (STATUS.CLIPPED) to zero, with the four slip counts. Both keep their
values while the canceller is disabled, and when a clearing pass starts in
the same cycle as an event that would count or set the flag, the clear
wins.

Synthesis bank
--------------

For frame ``n`` the cancelled subband values ``Y[s] = e`` pass a 64-point
inverse transform with the butterfly above (inverse signs and twiddles,
one half per stage), so ``u = IDFT(Y) * 64 / 8`` apart from rounding, with
``u[k]`` at position ``r(k)``. Windowing and overlap-add::

    o[i]        = rnd(c[i] * u[i mod 64], 15)          i = 0..511, per component
    out[48n + i] = sat16(out[48n + i] + o[i])          running sum, from 0

e of position ``k`` is subband ``r(k)`` and is written to fft_s word
``r(k)``, so the inverse transform works on subband order and leaves
``u[k]`` at position ``r(k)``, where the windowing reads it.
``out[48n]`` to ``out[48n + 47]`` are complete after frame ``n`` and leave
on tx_data in that order, one per slot. The prototype is scaled so that
the chain of analysis, transforms and synthesis has unit gain, and its
energy over every hop of 48 is nearly constant. The reference model
(``model/``) holds its design.

Reference model
---------------

The reference model (``model/``) is bit-exact to the arithmetic above.
``ec_model.run`` takes one packed word per slot for each stream (zero for a
missing sample), MU, DELTA and the prototype, and returns ``out[p]``. It runs
10,000 slots in about 0.2 s. ``python3 model/gen_cases.py`` writes the vectors
in ``tests/cases`` and ``python3 model/test_model.py`` checks the model.
From metal revision 1 on, ``ec_model.clipped`` gives CLIPPED after a
sequence of output words. For each clearing pass it takes the index of the
last word that left before the pass or in the cycle in which it started,
since the pass wins over a word of its own cycle. The change is a patch in
``eco/metal``, as the Metal revision section describes.

We design the prototype by a Levenberg-Marquardt fit that starts from a
Kaiser-windowed sinc (cutoff at half a band, beta 4). With the subbands
passed unchanged, ``out[p]`` holds ``x[p - 464 + 64m]`` with weight
``T(r, m)``, the sum of ``c[i] c[i + 64m]`` over ``i = r mod 48``. The fit
drives ``T(r, 0)`` to 1 and ``T(r, m)`` to 0 for m != 0, against the stopband
energy above 1/96 of the sample rate (weight 0.003). The taps are scaled for
unit gain, raised by (32768/32767)^3 to make up for the 32767 twiddle of the
six transform stages, and rounded to Q1.15.

.. list-table::
   :header-rows: 1

   * - Figure (model, ``model/prototype.py``)
     - Value
   * - Reconstruction SNR, white noise at -12 dBFS, MU = 0
     - 62.1 dB
   * - End-to-end gain
     - 0.99996
   * - Hop energy ripple
     - 0.0003 dB
   * - Autocorrelation at lags 64m, m != 0, worst
     - -67.0 dB
   * - Response that folds into the passband (above 1/48 - 1/128)
     - -40.4 dB
   * - Subband signal-to-alias energy
     - 34.4 dB
   * - Largest polyphase sum
     - 1.358
   * - Impulse of 16384 at rx index q
     - 16380 at out[q + 464], others 7 LSB or less

The largest polyphase sum is above 1, so the windowing's sat16 can clip an
input whose peaks exceed about 0.74 of full scale. We accept this because
unit gain puts an energy of 0.75 in each polyphase branch on average, and a
sum held to 1.2 cost over 40 dB of reconstruction.

With MU = 0xC000 and DELTA = 0x10000 the canceller reaches 18.7 dB after
150 frames on the converge vectors and about 22 dB once settled. The limit
set by their desired signal is 23.9 dB.

Frame schedule and latency
--------------------------

All times are clk cycles counted from the grid's first slot (cycle 0 is
the first cycle of slot 0 of frame 0). The schedule is fixed and does not
depend on the data or on missing samples; only the grid's start does.

.. list-table::
   :header-rows: 1

   * - Step for frame n
     - Cycles (absolute)
     - Note
   * - Sample q enters dl
     - 624n + 13q + 13
     - the slot's sample, or zero
   * - Windowing of both streams
     - from 624n + 64 to about 624(n+1) + 8
     - paced by the dl writes of the current frame
   * - FFT of both streams
     - ends by 624(n+1) + 560
     - 384 butterfly reads and writes, after lane reads and window writes
   * - Lane pass
     - 624(n+1) + 560 + 9k for position k
     - 585 cycles with the last history write
   * - e[k] into synthesis
     - by 624(n+1) + 560 + 9k + 30
     - last one by 624n + 1787, within two frames of the frame's end
   * - Inverse FFT, windowing, overlap-add
     - from the last e on
     - 192 butterfly cycles, then 512 products
   * - out[48n + i] on tx_data
     - 2080 + 624n + 13i
     - one per slot

The first tx_valid is therefore at cycle 2080 after the first accepted
rx_valid, and tx_valid then pulses once every 13 cycles while enabled.
A received sample at index ``q`` reaches the output mainly as
``out[q + 464]`` (the prototype's autocorrelation peaks at lag 0, so the
direct path of the bank is 512 - 48 samples), at cycle
``2080 + 13(q + 464)``. The latency from its rx_valid is therefore
2080 + 6032 = 8112 cycles, against the limit of 8320.

fft_a use
---------

fft_a is split into two halves by frame parity. In half ``h = n mod 2``,
word ``128h + k`` holds the received stream's position ``k`` and word
``128h + 64 + k`` the reference stream's. The windowing writes ``v[k]``
there, the FFT works in place, and the lanes read position ``k`` of frame
``n`` at ``624(n+1) + 560 + 9k + 7`` at the latest. Frame ``n+2`` writes the
same word at ``624(n+2) + 64 + 8k`` at the earliest, because each ``v[k]``
takes eight dl reads. The read therefore comes first by
``121 - k`` cycles or more for every ``k``, so two halves hold the three
frames that are live at once. This replaces the plan's word pool and its
address maps, and the bench asserts that no word is overwritten before the
lanes read it.

fft_a's read port serves the butterfly (384 reads a frame) and the lanes
(128). Lane reads come first, because the lanes can't wait. Its write port
serves the windowing (128) and the butterfly (384); window writes come
first. The butterfly's reads and writes stall independently, with a small
result queue between them, so the transform of frame n stretches while
the lanes still read frame n-1 and the windowing of frame n+1 writes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Port 0 (read/write)
     - Port 1 (read)
     - Accesses per frame
   * - dl_rx, dl_ref
     - 512x32
     - 48 writes, 512 reads
     - tied off
     - 560
   * - coef
     - 256x32
     - analysis reads, register writes
     - synthesis reads
     - up to 512 and 512
   * - fft_a
     - 256x32
     - writes
     - reads
     - 512 and 512
   * - hist (per lane)
     - 512x32
     - 512 reads, 64 writes
     - tied off
     - 577
   * - taps (per lane)
     - 512x32
     - 512 writes
     - 512 reads
     - 512 and 512
   * - ovl
     - 512x32
     - 512 writes
     - 464 overlap reads, 48 output reads
     - 512 and 512
   * - fft_s
     - 256x32
     - 64 e writes, 192 butterfly writes
     - 192 butterfly reads, 64 window reads
     - 256 and 256

hist and taps are addressed ``8k + slot``. fft_s is split into halves by
frame parity like fft_a, and the inverse transform works in place on
natural order; e for position ``k`` is written at ``r(k)`` (subband order).
ovl is a circular buffer of 512 running sums: ``out[p]`` lives in word
``p mod 512``. For ``i < 464`` the overlap-add reads, adds and writes; for
``i >= 464`` it writes ``o[i]`` over a word whose output has already left.

The macros are sky130_sram_2kbyte_1rw1r_32x512_8 and
sky130_sram_1kbyte_1rw1r_32x256_8. Their read data leaves after the
falling edge, so every read is captured by a flop inside the memory
wrapper, next to the pins, with no logic ahead of it. An address set up
before edge E is captured at E, and its data is in the capture flop after
edge E+1. Address, control and write data come straight from flops. Their
Liberty is typical only, so sign-off applies a 10% derate and every SRAM
timing figure is an estimate.

Port clocks
~~~~~~~~~~~

The macros draw the same internal energy on every edge of a port's clock,
whether the port is selected or not (13.8 pJ per edge on the 512x32 at
typical). Each port is therefore clocked only in the cycles in which it
is selected. The wrapper puts an ec_clock_gate in front of each clock pin,
fed from the wrapper's clk (the unit's gated clock), enabled by the port's
select and with scan_en as its test enable:

- The select (``p0_en``, ``p1_en``) comes from a flop on the unit's clock
  in every instance, the same flop that drives csb. The gate's latch takes
  it while clk is low, so the edge that the macro needs passes exactly
  when csb is low at it, and no edge reaches a deselected port.
- A port 1 that is never used (dl_rx, dl_ref, every hist) keeps a gate
  whose select is tied low. A macro clock pin without a clock would leave
  its select and address checks untimed. In function it sees no edge; in
  shift it is clocked with the port deselected.
- The read capture flops stay on the unit's clock, because the port's own
  clock can stop in the cycle in which they load. A port that is not
  clocked keeps on dout what it last drove.
- The gate's enable has the whole cycle less the flop's clock-to-output
  and the wire to the gate, which stands beside the macro's clock pin.
  The gated edge reaches the macro one gate delay after the capture flops'
  edge (0.28 ns at ss and 0.09 ns at ff on average, run 25), which adds
  that much to the setup of address, control and write data and takes it
  from their hold.
  The layout repairs hold at both corners against it (Clock tree).

On the bench's workload the macros' own power falls from 72.1 to
42.3 mW (run 25).

Clocks, resets and modes
------------------------

- clk enters on the west edge and aclk on the north edge. aclk is clk
  divided by two outside the block; at the pins its rising edge follows
  the matching clk edge by 0 to 0.6 ns at every corner. Paths between the
  clocks are timed, and both ends of each are registered.
- rst_n resets the clk domain and aresetn the aclk domain. Each passes an
  ec_reset_sync of two stages that synchronizes both its assertion and its
  release, so every flop leaves or enters reset just after a clock edge
  and the reset arcs are timed as recovery and removal. In scan mode the
  synchronizers are bypassed.
- Every setting (enable, mu, delta), every status count and the clip
  flag of metal revision 1 live once, in the clk domain, reset only by
  rst_n. The AXI slave in the aclk domain
  reaches them through a request and acknowledge handshake, and the clk
  domain takes the request and its address and data on the same edge.
  A reset of one domain therefore never leaves two copies that disagree.
- Coefficient writes are judged in the clk domain and accepted only while
  the canceller is disabled. Any other coefficient write is answered with
  SLVERR and never stalled.
- Mode ``func``: clk and aclk at their periods, scan_en and scan_mode at 0.
  Mode ``shift``: both clocks at 40 ns, scan_en and scan_mode at 1, ten
  chains.
- Every lane and engine has its own clock gate, a
  sky130_fd_sc_hd__sdlclkp behind ec_clock_gate, whose test enable is
  scan_en. Behind it, each SRAM port has a gate of its own (Port clocks).
- The 64 words of u_norm's g store and the 16 words of the analysis
  result queue each load on a gate of their own, in place of a load
  enable on every bit, since a g word is written once a frame and a queue
  word about 24 times. These word gates take clk ahead of the unit's gate,
  with the unit's enable folded into theirs, so that they open in exactly
  the cycles of a cascade and no register sits behind two gates. The
  smallest gated bank is a queue word of 32 bits. Banks that load once in
  each 9-cycle step of the lanes keep their load enables, because their
  paths have under 1 ns of slack, which a later clock would take.
- Every clock gate's test enable is scan_en, so that shift reaches every
  flop and every gate is open in shift.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
     - Memories
   * - u_frame
     - ec_frame_ctrl
     - sample grid, slot capture of both streams, slip counts, clip flag
       (metal revision 1, from the tx port registers), frame counter,
       engine starts, clearing pass
     - none
   * - u_analysis
     - ec_analysis
     - windowing of both streams, FFT of both streams on one radix-4
       butterfly, fft_a reads for the lanes
     - dl_rx, dl_ref, coef, fft_a
   * - gen_lane[k].u_lane
     - ec_lane
     - update MAC, filter MAC and power sum over 8 taps, history hand-off
     - hist, taps
   * - u_norm
     - ec_norm
     - error, step, g store and broadcast
     - none
   * - u_synthesis
     - ec_synthesis
     - inverse FFT on its own radix-4 butterfly, windowing, overlap-add,
       output pacing
     - fft_s, ovl
   * - u_regs
     - ec_regs
     - AXI4-Lite slave (aclk) and the settings and status (clk)
     - none

SRAMs, clock gates and reset synchronizers are instantiated only through
ec_sram_512x32, ec_sram_256x32, ec_clock_gate and ec_reset_sync. Inside the
SRAM wrappers the macro instance is ``u_macro``; the wrapper instances are
u_dl_rx, u_dl_ref, u_coef, u_fft_a (in u_analysis), u_hist and u_taps (in
each lane), and u_fft_s and u_ovl (in u_synthesis).

Unit timing
-----------

The units keep to the following cycle contract, so that each can be built
and tested on its own. ``LS`` is the first cycle of a lane pass, ``k`` the
position (0 to 63) and ``NL`` the lane count. A "pulse" is high for one
cycle; data beside a valid pulse is registered and stays unchanged until
the next pulse of that valid.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Cycle
   * - ``clearing``, ``clear_addr[8:0]``
     - u_frame, all
     - clear_addr counts 0 to 511, one word per cycle, while clearing is high
   * - ``run``
     - u_frame, all
     - high from the grid's slot 0 until disable or rst_n
   * - ``smp_we``, ``smp_rx``, ``smp_ref``, ``smp_q``
     - u_frame, u_analysis
     - 624n + 13q + 13: the sample of slot q of frame n (zero if missing)
   * - ``win_start``
     - u_frame, u_analysis
     - 624n + 64, every frame from 0 on
   * - ``lane_pre``
     - u_frame, u_norm
     - LS - 8
   * - ``lane_start``
     - u_frame, lanes, u_analysis
     - LS = 624(n+1) + 560 for frame n >= 0
   * - ``frame_cnt[2:0]``
     - u_frame, all
     - the running frame's number mod 8: the windowed frame at win_start,
       the processed frame plus one at lane_start
   * - ``xref``, ``xref_valid``
     - u_analysis, lane 0
     - LS + 9k + 10: X_ref of position k
   * - ``dsub``, ``dsub_valid``
     - u_analysis, u_norm
     - LS + 9k + 10: X_rx of position k
   * - ``hand``, ``hand_valid``
     - lane j, lane j+1
     - LS + 9k + 10: lane j's read of its last tap (x[n-8j-8])
   * - ``g``, ``g_sh``, ``g_valid``
     - u_norm, last lane, then west
     - LS + 9k - 5 at the last lane, one cycle later per lane to the west
   * - ``acc_y``, ``acc_p``, ``acc_valid``
     - lane j, lane j+1 (u_norm after the last)
     - LS + 9k + 14 + j at lane j's output; lane 0's input is zero
   * - ``e``, ``e_pos``, ``e_valid``
     - u_norm, u_synthesis
     - LS + 9k + 14 + NL + 4
   * - ``out_slot``
     - u_frame, u_synthesis
     - 2079 + 13p for p = 0, 1, 2 ...: the registered tx_data carries
       out[p] in the next cycle

A lane takes g and g_sh on g_valid into a holding register and moves them
to its working register in cycle LS + 9k. It issues the read of tap t (hist
and taps) in cycle LS + 9k + t, and of its last tap at LS + 9k + 7, so the
data stands in the wrapper's capture flop in LS + 9k + t + 2. The chain
sums are 40 bits per component for y (signed) and 37 bits for P
(unsigned), packed ``{y_r, y_i}`` and ``P``. g is packed
``{g_r, g_i}`` with g_sh beside it (5 bits).

MU and DELTA are taken by u_norm on lane_pre. Coefficient writes reach
u_analysis as ``coef_we``, ``coef_addr[7:0]``, ``coef_wdata[31:0]`` and
``coef_wmask[3:0]`` (one cycle, only while disabled). u_analysis registers
them once and writes them through coef port 0 on the next edge.

Each engine (u_analysis, every lane, u_norm, u_synthesis) has its own
ec_clock_gate, enabled while ``run`` or ``clearing`` is high, and takes
``scan_en`` for its test enable. Its memories and registers run on the
gated clock. u_analysis also opens its gate for a pending coefficient write
and for the last clearing write, which reaches the macro one edge after
``clearing`` falls.

Floorplan
---------

The stream runs west to east across the die, and so do the units. The 14
SRAMs stand in six columns. Each column has a macro at its north end and
one at its south end, turned so that their data buses face the gaps beside
the column, and the logic fills the band between the two rows. The end
columns hold a third macro, unturned, in their middle, with both of its
data buses facing the channels above and below it.

.. list-table::
   :header-rows: 1

   * - Column
     - North
     - Middle
     - South
     - Logic beside it
   * - 0
     - dl_rx
     - coef
     - dl_ref
     - analysis, with the stream inputs entering through the channels
   * - 1
     - hist0
     -
     - fft_a
     - analysis and lane 0
   * - 2
     - hist1
     -
     - taps0
     - lanes 0 and 1
   * - 3
     - ovl
     -
     - taps1
     - lane 1 and the register port
   * - 4
     - taps3
     -
     - taps2
     - lanes 2 and 3
   * - 5
     - hist3
     - fft_s
     - hist2
     - lanes 2 and 3, synthesis and the output

Lane 0 reads hist0 in column 1 and taps0 in column 2, lane 1 hist1 and
taps1 one column further east. Lanes 2 and 3 keep their histories in
column 5 and their taps at the ends of column 4. Only single-port macros
(dl_rx, dl_ref and the histories) face the die's west and east edges, flush
with the core edge, so no strip behind an end column holds logic that
would have to come back through a channel. The unturned coef and fft_s
stand 25 um in from the core edge, so that the rows beside them can hold
the drivers of their second port's control pins. The arrangement and the
gaps are data in ``flow/floorplan_targets.tcl``, which the floorplan script
and the floorplan check both read.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
     - Derivation
   * - Column width
     - 416.54 um
     - a turned 512x32
   * - Gaps between columns
     - 116, 62, 66, 66 and 129 um
     - the SRAM pins that face each gap and the rows for their capture
       flops (see below); the first and last also hold the unturned
       macros' extra 63 um and 25 um inset, leaving 28 and 41 um beside
       them
   * - Core width
     - 2938.48 um
     - six columns and five gaps
   * - Die
     - 2949.52 x 1963.84 um (5.792 mm2)
     - 3:2 on that width, two rows short
   * - Band
     - about 550 um tall
     - the core height less a turned 512x32 at each end and the 20 um
       strip below the south macros
   * - End strips
     - 0 um for single-port macros, 20 um for the others
     - the control pins of a used second port face the core edge, and
       rows under 14 um get no taps
   * - Channels of the end columns
     - 97.95 um
     - the middle macro centred between the end macros
   * - Keep-out
     - 5 um halo of rows round each SRAM; a 40 um soft keep-out along
       every face towards a gap, a channel or the core edge, none along
       the faces towards the band
     - see Keep-outs below
   * - SRAM top edges
     - 0.8 um above a multiple of 6.9 um, for the turned macros
     - aligns the macro pins with the routing grid
   * - Starting utilization
     - 47.8% (0.903 mm2 of cells over 1.888 mm2), 47.3% on the placed rows
     - measured by ``make util`` and by the floorplan check; the target
       of 56% is open, see below

The specification's 56% needs about 5.6 mm2. With the SRAMs covering two
thirds of such a core and obstructing met1 to met4, three arrangements at
that size failed global routing: six columns with coef and fft_a unturned
in the band (run 02, 20,197 tracks of overflow), six turned columns with
three macros in each end column (run 03, 16,914 tracks, most of them on
routes forced over the SRAMs behind the east column) and the present
arrangement (run 04, 29,348 tracks, in the gaps and the band between
columns 2 and 5). The present one came nearest. It routed at 6.22 mm2 once
its gaps and band were widened (run 05), at 5.90 mm2 with the grid, gap
and margin changes below (run 19), at 5.85 mm2 with the keep-outs and
placement changes below (run 21), and at 5.79 mm2 once the word gates had
taken the load multiplexers off 2,880 bits (run 24). The utilization and
the outline stay open.

Routing budget
~~~~~~~~~~~~~~

``make routing-budget`` routes the clock tree's database globally with the
flow's layer adjustments and sums, for the band, each gap and each channel,
the tracks that each layer offers, the part that the grid takes, and the
router's capacity and demand (in gcell tracks). The band is the crowded
region. At release 1.0's outline and grid (the database of run 16) it
read as follows.

.. list-table::
   :header-rows: 1

   * - Band, per layer
     - met1
     - met2
     - met3
     - met4
   * - Length taken by the grid (27.14 um met4 pitch)
     - 24.7%
     - 1.6%
     - 4.0%
     - 18.4%
   * - Tracks cut by the grid somewhere in the band
     - 25%
     - 13.6%
     - 50%
     - 18.6%
   * - Capacity, same outline, 27.14 um met4 pitch
     - 156,433
     - 261,746
     - 193,626
     - 134,100
   * - Demand and use
     - 121,575 (77.7%)
     - 186,535 (71.3%)
     - 153,679 (79.4%)
     - 75,884 (56.6%)
   * - Capacity, same outline, 108.56 um met4 pitch
     - 156,702
     - 300,838
     - 224,812
     - 160,114
   * - Demand and use
     - 112,108 (71.5%)
     - 177,270 (58.9%)
     - 160,701 (71.5%)
     - 80,721 (50.4%)
   * - Capacity at 5.90 mm2, 108.56 um met4 pitch
     - 140,121
     - 262,440
     - 196,150
     - 139,700
   * - Demand and use
     - 106,427 (76.0%)
     - 158,351 (60.3%)
     - 147,025 (75.0%)
     - 73,258 (52.4%)
   * - Capacity at 5.85 mm2, keep-outs of run 21
     - 135,104
     - 257,819
     - 192,348
     - 137,176
   * - Demand and use
     - 96,038 (71.1%)
     - 148,536 (57.6%)
     - 140,391 (73.0%)
     - 66,698 (48.6%)

Every met4 strap cost about 18% of met4 over the band, and its via stacks
at every row closed 13.6% of the met2 tracks and cut half of the met3
tracks beside the rails. The sparser grid gives the band 15% more
capacity on met2, 16% on met3 and 19% on met4, and leaves met1 as it was.
met3 was the fullest layer at 79.4%, and release 1.0 routed with no
violation at that use and lost 0.08 ns of setup from global to detailed
routing. Held to that use, the band's 16% more met3 lets it shrink to
about 86% of its area with the same logic, which at 3:2 with the columns
fixed is about 5.85 mm2. 5.6 mm2 would leave the band about 74% of its
area and put met3 near 92%, beyond what routed.

The trials agree (run 19). At 5.60 and 5.68 mm2 global routing overflowed
by 6,775 and 3,761 tracks with setup 1.3 and 3.0 ns short, and at 5.75 mm2
the router cleared 2,696 tracks of overflow but lost 0.43 ns of setup on
the detours. At 5.85 mm2 the design routes, but the placement's spread
moves setup at finish between +0.21 and +0.45 ns from one gap split to the
next, while the ECO needs about 0.35 ns. Release 1.1's outline, 5.90 mm2,
finished at +0.39 ns. With the keep-outs, the u_regs guide and the SRAM
neighbours held through placement (run 21), the band gained about 0.2 mm2
of rows and 5.85 mm2 routes with 1,098 tracks of overflow at global route
and finishes at +0.37 ns (+0.406 ns in sign-off). At 5.79 mm2 setup at
global route then fell to +0.04 ns or below, and 5.60 to 5.74 mm2
overflowed by 2,663 to 5,801 tracks. With release 1.3's netlist, 0.03 mm2
smaller, 5.79 mm2 routes with 990 tracks of overflow at global route and
+0.51 ns there, and 5.60 mm2 overflows by 5,589 tracks at -1.76 ns
(run 24), so 5.79 mm2 is adopted.

The other levers give less. Logic outside the band rose from 0.10 to
0.25 mm2 once the band shrank, most of it in the two end gaps, which
keep their width and now run 36 to 43% full (70.5% in the band). We left
the remaining placement to the placer rather than fencing units into the
gaps: the SRAMs' address, write-data and capture registers are about
2,100 flops, an estimated 0.06 mm2, the capture flops already stand at the
pins, and a register moved into a gap carries the same wires through its
mouth. Lanes 2 and 3 sit 0.4 to 1.3 mm from their memories in columns 4
and 5 (see Unit guides below). The repair margin came down from 0.45 to 0.40 ns, which at
5.85 mm2 took 1% off the cell area and left setup at finish 0.07 ns
better.

Each gap is sized from the SRAM pins that face it and from the rows that
their capture flops need. A turned 512x32 has 72 signal pins on its port 0
face and 35 on its port 1 face, and the single-port macros leave port 1
unused.

.. list-table::
   :header-rows: 1

   * - Gap
     - Pins north
     - Pins south
     - Width
     - Mouth use, vertical (north, south)
   * - 0/1
     - 72 (dl_rx)
     - 146 (dl_ref, fft_a)
     - 120 um, 32 um beside coef
     - 83%, 63%
   * - 1/2
     - 72 (hist0)
     - 106 (fft_a, taps0)
     - 66 um
     - 72%, 82%
   * - 2/3
     - 144 (hist1, ovl)
     - 107 (taps0, taps1)
     - 66 um
     - 89%, 68%
   * - 3/4
     - 70 (ovl, taps3)
     - 70 (taps1, taps2)
     - 66 um
     - 59%, 64%
   * - 4/5
     - 144 (taps3, hist3)
     - 144 (taps2, hist2)
     - 134 um, 46 um beside fft_s
     - 103%, 75%

Gap 3/4 carries four second ports, 128 read-data bits with their capture
flops. At 38 um its rows could not hold them, and 78 read pins were
captured up to 250 um away; at 55 um 14 were, and at 66 um none. The
mouths of the end gaps are the fullest spots on the die. The mouth use is
that of run 21's adopted layout.

Capture flops of the SRAM read data are placed beside their pins before
global placement, and each run of address or mask pins on one net gets its
own buf_8 beside the pins, which the repair steps leave alone. These cells
stay fixed through placement and are released for the repair after the
clock tree. The floorplan check holds them within 150 um (capture) and
100 um (drivers) at placement, where they now stand within 16 um (run 21).
Released after global placement instead, as in release 1.1, legalization
pushed them out of the band's edge, up to 106 um for four drivers. At
ss the SRAM inputs see up to 0.15 ns of slew on address pins, 0.21 ns on
csb0 and web0, 0.47 ns on din0 and 0.33 ns on the clocks, all beyond the
0.04 ns to which the SRAMs' views are characterized, so the SRAM setup and
hold figures are extrapolated estimates.

Keep-outs
~~~~~~~~~

The rows stop 5 um from every SRAM. Beyond that, global placement keeps
out of a 40 um strip along each SRAM face that looks onto a gap, a channel
or the core edge. Every SRAM bus and every wire between the columns runs
there, and a port 0 data bus of 72 wires needs about 40 um of a gap at the
2.6 vertical tracks per micron that the router offers at the gap mouths,
used to 70%. The two strips of a narrow gap cover it, so gaps 1/2, 2/3 and
3/4 carry wires only, apart from the capture flops and pin drivers that are
placed beside the pins before global placement. The faces towards the band
carry at most nine control pins, whose wires the 5 um halo leaves room for,
so the band's rows reach the macros. The keep-outs are soft blockages, which
legalization and repair may use. The flow's macro step adds none of its own
(``MACRO_PLACE_HALO`` is 0 0).

Release 1.1 took the flow's default instead, a 40 um blockage all round
every SRAM, which also closed 40 um of the band along each row of macros.
Opening the band's edges gave the band about 0.2 mm2 more rows and took
global-route overflow at 5.90 mm2 from 2,406 to 1,559 tracks (run 21).
Keep-outs sized from the pins of each face alone (0.5 um per connected pin)
let logic into the narrow gaps and the strips at the core edge, and their
mouths then overflowed (up to 124% of the vertical tracks, run 21).

Unit guides
~~~~~~~~~~~

A unit can be held to boxes through global placement as a placement
region (``flow/unit_guides.tcl``), which is removed again once global
placement ends, so that repair, the clock tree and legalization place new
cells freely. The boxes are written in terms of the placed SRAMs and the
band, so they follow the outline.

u_regs has 107 port nets, 71 nets to u_frame, 55 to u_norm and 51 to
u_analysis. With the narrow gaps closed to logic, the placer put it in the
rows of gap 0/1, next to u_frame, and the register port's nets ran about
1.9 mm from the north pins round hist0. A guide now holds u_regs to a
60 um strip along the band's north edge from hist0 to ovl, under the
mouths of gaps 1/2 and 2/3 where its pins stand.

The lanes are not guided. Lanes 2 and 3 read columns 4 and 5, but u_norm,
which exchanges 163 nets with lane 3 and 46 with the synthesis engine,
follows them east, and the band east of column 3 cannot hold lanes 2 and 3,
u_norm and the synthesis engine at a density that routes. Boxes for lanes
2 and 3 also take in the mouths of gaps 3/4 and 4/5, where four
second-port read buses and both histories enter the band, and other
units' buses cross them (ovl's data for synthesis, fft_s's read data and
taps1's read bus to lane 1). Guides for lanes 2 and 3 alone moved them to
within 134 um of their taps, but u_norm moved into the middle and pushed
lanes 0 and 1 up to 0.87 mm west of theirs, and setup at finish fell to
+0.14 ns. Guides for all four lanes, or for the lanes with u_norm and the
synthesis engine, overflowed global routing by 7,700 to 33,800 tracks
(run 21).

Power grid
----------

Signals route on met1 to met4 and the grid uses met4 and met5. met5
straps every 13.6 um cross the whole die, and the block's supply pins are
these straps, where the chip's straps join. met4 straps, one VDD and one
VSS every 108.56 um, stand over the band, the gaps and the channels, and
join every met1 rail below them through a via stack. Rows stop at the
SRAM keep-outs, so a row piece narrower than the pitch (a gap, a channel,
the strip beside an unturned macro) may hold no strap of a net, and the
grid script then adds one near the piece's middle, 5 um clear of the
others. The unturned macros' met4 ring bars run north-south and join met5
where they cross. Turned, the bars run east-west, parallel to met5, so a
macro grid places a met5 strap over one bar of each net of each turned
macro, and every regular met5 strap within 5 um of such a strap is left
out (the builder drops straps closer than that, and the two nets' bars are
3.4 um apart). The macro's own ring joins the bars of a net. Each SRAM is
taken at 4 mW for IR analysis.

The specification's 3% per rail covers the block and the chip's grid
together, because their drops add. We take 1% for the block (18 mV at the
nominal 1.8 V, 16 mV at ss) and leave 2% to the chip. Of the block's share,
the static drop may use a quarter, and the rest is left for the dynamic
drop that switching adds, which a static figure does not show. Sign-off,
feeding the block over every met5 strap, reads 1.45 mV (run 25). That
assumes the chip joins each met5 strap along its length. Fed only at the
block's east and west edges, the drop along a 2.95 mm strap reaches about
15 mV at mid-die (review of run 19), and the flow's own analysis reads
9.4 mV (13.0 mV on release 1.0's grid), so the integration notes ask the
chip to cross the block with its own straps.

The met4 pitch follows from that share. The logic draws about 75 mA
(135 mW of run 16's 264 mW, the SRAMs aside), about 0.2 uA for every
micron of VDD rail. A met1 rail (0.48 um, 0.125 ohm a square) fed from
straps a pitch ``L`` apart drops ``i r L^2 / 8`` at its middle: 0.005 mV
at release 1.0's 27.14 um and 0.08 mV at 108.56 um. Taking the dynamic peak at
ten times the average current, 108.56 um still leaves the rails under
1 mV, and 434 um would reach about 12 mV. We stop at 108.56 um, because
beyond it the band gains under 3% of any layer (the grid then takes 5.2%
of met4 and 3.5% of the met2 tracks), while the drop grows with the
square of the pitch. Sign-off measures the static drop (run 19).

Clock tree
----------

clk enters on the west edge and aclk on the north edge, and each gets its
own tree. The tree builder is given the kit's clock inverters and clock
buffers of sizes 4, 8 and 16. Sizes 1 and 2 have slow edges, and the kit
update bans clkbuf_1, so the tree holds no cell that the ECO must swap.
Left to itself on release 1.2's placement, the builder kept to the clock
buffers, which are two inverter stages each, and the tree came out 39%
slower than with inverters (run 23).

- The seven unit gates are sinks of one tree over the die, and each
  drives a tree over its unit's registers. The builder balances the
  branches behind the gates against the ungated registers.
- The 80 word gates of the g store and the result queue are sinks of the
  same root tree, one gate level below it, and are balanced like the unit
  gates.
- Each SRAM port gate stands beside its macro's clock pin. Its clock pin
  is taken off before the tree is built and then driven by a copy of the
  nearest leaf driver of its unit's tree, standing beside that driver, so
  the macro is clocked one gate delay after the flops around it. A copy
  drives only its gate, because a macro pin's wire hung on a leaf slowed
  that leaf's edge past the slew limit.
- aclk's 180 registers would see about 2.3 ns less latency than clk's
  13,000, which costs hold delay on every crossing, so buffers at the
  aclk port bring its mean latency near clk's. The SDC is read again on
  the built tree before timing is repaired at both corners.

clk's mean insertion delay at ss is 3.43 ns (1.28 ns at ff), against
4.54 ns in release 1.2, and aclk's is 3.30 ns (run 25). This is above
the 3.1 ns that we aimed at. At ss a clock buffer stage takes 0.4 to
0.5 ns, an inverter stage 0.2 to 0.3 ns and a clock gate about 0.45 ns,
and from the west-edge port the tree needs about 12 levels to reach
13,000 sinks across the die. The word gates put a gate level in front of
22% of the sinks, and balancing them costs the whole tree about 0.35 ns
(the builder gave 2.97 to 3.12 ns on release 1.2's netlist and 3.34 to
3.45 ns with the word gates). A trunk of our own to gates standing at
the middle of the registers, copies of the unit gates among their far
sinks and a limit on the distance between tree cells all came out
slower, and word gates that drive their registers directly, as leaves
of the tree, left them with up to 1.2 ns of slew (run 24).

Route repair
------------

The router's antenna repeaters and detours lengthen some nets after the
flow's last repair, and sign-off found them over the slew limit at ss
(run 19). ``flow/route_repair.tcl`` therefore extracts the routed wires
with the kit's rules at ss and ff, repairs every net over the slew or load
limit with a 10% margin, legalizes the new and resized cells with all
others locked, and routes their nets again, in up to six rounds. On
release 1.1's layout eight pins were over, up to 1.62 ns against 1.5 ns,
all on nets between the register port's pins and u_regs in gap 0/1, and
four rounds cleared them. With u_regs under the port's gap mouths (run 21)
the stage finds nothing to repair.

Scan
----

Every flop is swapped for its scan twin after the floorplan, and ten chains
are stitched by location after global placement, 1310 or 1311 flops each.
The aclk flops sit in the middle of chain 8 between two lockup latches
(dlxtn), so every chain starts and ends on clk, and no chain ends on a
reset synchronizer's first stage. Each chain leaves through an AND with
scan_mode, so scan_out stays low in operation. scan_en reaches the flops and the clock
gates' test enables through a buffer tree.

The tree that timing-driven placement builds has about 810 cells (release
1.1: 808 repair buffers and inverters, up to twelve levels) for 13,110
sinks. Its size follows neither from one tree spread over the die nor from
the load limit. Its leaves carry about 16 sinks each (mean 17.6), at 40%
of their drivers' load limit at ss, and the sinks' slew is at most 0.99 ns
against 1.5 ns. The cells that drive only other cells of the tree carry
21 mm of its 211 mm of wire. A tree planned by region, with leaves filled
to 90% of the limit (about 47 sinks on a 4-drive cell), would need about
310 cells, and a single tree filled the same way about 290, so the saving
comes from filling the leaves and not from the regions. It would be about
2,700 um2 (0.25% of the cell area), and such a tree would have to be built
before timing-driven placement, which otherwise splits the net again. We
leave the tree as placement builds it.

Spare cells
-----------

A change of function found after the masks are made should cost the metal
masks alone, so the layout carries spare cells from its first placement
on. They serve no function of this revision. Each cluster holds one tie
cell (conb_1) and these spares, every one a cell that the kit update
keeps:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Use
   * - nand2, nor2
     - nand2_2, nor2_2
     - 2 each
     - any logic
   * - inv
     - inv_2
     - 2
     - polarity, small repeater
   * - a21oi, o21ai
     - a21oi_2, o21ai_2
     - 1 each
     - AND-OR and OR-AND terms in one stage
   * - mux2
     - mux2_2
     - 1
     - select, XOR with an inverter
   * - buf
     - buf_8
     - 1
     - repeater for a long new net
   * - dff
     - dfrtp_2
     - 1
     - a new register with reset
   * - diode
     - diode_2
     - 1
     - antenna protection of a new net

The kinds cover small changes in general: a new flag or count bit, a
changed decode or constant, a gated term. Two-input gates and the one-stage
AND-OR forms map any such cone, the multiplexer also gives an XOR, buf_8
drives a net across the band, and a diode protects a long new wire on the
gate that it reaches. mux2_1, mux2i_1, mux4_1, clkbuf_1 and the delay cells
are left out because the kit update bans them.

``flow/spares.tcl`` places the clusters right after the first global
placement. It reads the rows of the block, which the floorplan cut round
the SRAMs, so that the rows found are exactly where logic can stand (the band, the five gaps and the edge strips). The
cluster points lie on a lattice turned by 45 degrees, whose diamonds have a
Manhattan radius of 190 um. Each diamond that holds rows gets a cluster at
its row point nearest its centre, clusters are added where a gap or strip
is still out of reach, and a cluster whose every row point is in another's
reach is taken out again. Each cluster's cells are packed on the free
sites nearest its point and locked, so the second global placement and
legalization place the logic round them. The 10 um left of the 200 um
target covers a cluster's own spread.

- Every input of a spare gate, and every diode, is tied to its cluster's
  tie cell. Gates, diodes and tie cells are dont_touch, so repair neither
  sizes nor removes them.
- The spare flop (dfrtp_2) has its clock, D and reset tied off (clock and
  D low, RESET_B high) and is no sink of the tree. A change that uses it
  joins its clock pin, in metal, to the nearest leaf net of clk's
  free-running tree, so the tree gains one sink and keeps its cells. We
  first made the spare flops sinks of clk's tree, which needs no clock
  wiring when one is used, but 97 sinks spread over the die took the tree
  from 8 to 11 levels to 10 to 14 and clk's mean insertion delay at ss
  from 3.43 to 4.02 ns (run 26), past the 3.48 ns that this release must
  hold. Hung on the nearest free-running net after the tree was built, they
  would sit 340 um from it on average and up to 1.1 mm, because clk's
  free-running registers (644 of 13,100) lie in the band.
- The spare flops are no scan twins and join no chain, because a chain
  through a flop with a tied clock would not shift, and sign-off found
  the next flops' scan inputs unconstrained when we tried it. A change
  that uses a spare flop puts a spare mux2 of the cluster in front of its
  D, with scan_en as its select, and stitches it into the chain of the
  nearest chain flop on the same clock, right behind that flop, whose
  clock leaf it also takes. The used flop is then a mux-D scan flop,
  shifted and captured like any other, and that chain grows by one flop.
- The kit-update ECO swaps no spare, because no spare kind is banned, and
  it moves none, because they are locked.

The frozen layout holds 97 clusters of 13 cells, 1,261 cells and
10,559 um2 in all (1.25% of the 101,031 placed cells). The farthest
placed logic cell is 190.2 um from a full cluster (run 32; the report
read 200.0 um in run 26, before its search for the nearest cluster was
corrected), and the reach of 190 um is measured to sample points 20 um
apart on the rows' middle lines. The starting utilization is 47.3% without the
spares, the specification's figure, and 47.9% with them.

``make spares`` counts the spares by kind, finds the largest distance from
a placed logic cell to a full cluster, and, given a base DEF, the spares
that a change used and those left by kind. It fails when a cluster lacks a
kind, when a cell is farther than 200 um from a full cluster, or when a
change leaves fewer than half of any kind unused.

Kit update
----------

The foundry's late release bans six cells (mux2_1, mux2i_1, mux4_1,
clkbuf_1, dlygate4sd1_1 and dlymetal6s2s_1) and raises wire capacitance by
8% on met1 to met3 and by 5% on met4 and met5. We derive its views from the
installed kit at build time with ``make kit-update``:

- Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 without the banned
  cells, under the kit's library name with ``_kit_update`` appended
- the extraction rules (max for ss, nom for tt, min for ff) with the
  coupling and fringe capacitance of each table scaled by the factor of the
  table's own wire layer, and resistance unchanged
- the flow's layer RC with each layer's capacitance scaled the same way,
  which the signal and clock wire RC follow

Layer 1 of the rules is li1, which the update does not name, so it is not
scaled. A banned cell left in a netlist still links, as a black box whose
paths are dropped, so the ECO counts banned cells instead of relying on the
link. Note that the kit's own Liberty must never be read beside the updated
one, because the banned cells would then be timed from it.
``make kit-update-check`` compares every number with the kit and fails on
any factor that is off by more than 1e-6.

ECO
---

The frozen design's RTL, constraints and layout scripts stay as they are,
and ``make eco`` takes its routed database onto the updated kit
(``flow/eco.tcl``). The kit update needs no RTL or test change. ``eco/``
holds the patches of the metal revision (Metal revision).

- Every banned cell is swapped by a fixed map to a cell of the same
  function that the release keeps: mux2_1 to mux2_2, mux2i_1 to mux2i_2,
  mux4_1 to mux4_2, clkbuf_1 to clkbuf_2, dlygate4sd1_1 to dlygate4sd2_1
  and dlymetal6s2s_1 to dlymetal6s4s_1. Only mux2i_2 and clkbuf_2 are
  wider.
- Every cell that the step leaves alone is locked while the swapped cells
  are legalized, so only they and new cells move, to the nearest free
  sites.
- The layout is extracted with the updated rules at ss and ff and repaired
  in up to six rounds, until no end misses, none is under the hold margin
  and no net is over its slew, load or fanout limit (the SRAM pins aside,
  which the SRAM slew check covers). Slew and load are repaired with a 10%
  margin. Setup repair only sizes, swaps pins and buffers, so the logic and
  the clock tree keep their structure. Hold repair has lost the small delay
  cells and uses plain buffers.
- The nets whose pins changed are routed again incrementally, and the
  layout is refilled.

The ECO extracts with the router's own extractor, which gives about 8%
more wire capacitance than the extractor that sign-off uses on the same
rules (run 17, ``make eco-extraction``). Its setup repair therefore works
against a pessimistic figure at ss, and its hold figure at ff is about
15 ps better than sign-off's; the hold margin of 0.15 ns covers that.

``scripts/eco_count.py`` compares the ECO's DEF with the frozen one. It
fails on a banned cell left, or when the cells added, removed or moved,
swaps aside, pass 5% of the frozen placed cells. ``signoff/longyan_ec_eco.toml``
includes the same locked limits, gives each corner the updated Liberty and
extraction rules, and holds logic, pins, pin order, outline and clock tree
to the frozen database in its [frozen] table. Its own goal bounds the
cells added, removed and moved over the placed cells to 5%. Sign-off's
moved count also holds the swapped cells that moved, so that goal is the
stricter of the two.

Metal revision
--------------

Metal revision 1 changes the function on the kit-update database, the
one that the chip is built from, in metal alone: STATUS gains CLIPPED and
ID reads 0x4C590101 (interface, Register map). The frozen RTL, the locked
testbench and the vectors stay as they are, so ``make`` still rebuilds the
frozen database and its ECO. The change stands as three patches in
``eco/metal`` (RTL, testbench and model) that ``make metal-sources``
applies to a copy under ``build/metal/src``. ``eco/metal/design.json``
describes that copy, and ``signoff/longyan_ec_metal.toml`` signs it off
on the updated kit.

In the changed RTL the full-scale compare reads out_word, the word that
the tx port registers load, and is registered beside them in
``tx_word_full``. ``tx_full_scale = tx_valid & tx_word_full`` then
describes the word on tx_data in every cycle after reset, because
tx_data is zero without tx_valid and zero is not at full scale, and an
assertion in ec_synthesis checks it. CLIPPED sets in the cycle after a
full-scale word leaves, as the interface states, and the compare gets a
whole cycle from registers that drive no port.

``make metal`` runs the stages, each on the database that the one before
saved:

- ``metal-synth`` synthesizes the changed RTL with the frozen design's
  script and settings. Its netlist is the reference of the equivalence
  checks.
- ``metal-patch`` (``scripts/metal_patch.py``) sweeps a miter of the kit
  update's netlist and the new one to find the registers whose next state
  differs and the new ones, and confirms each. For a changed register it
  writes two candidates, the new cone and the new D as a function of the
  old D net, for a new register the cone. Each candidate is mapped onto
  the spare kinds alone and the smaller goes into ``patch.json``, unless
  ``eco/metal/forms.json`` names a hand-mapped form for the register.
- ``metal-patch-check`` applies the patch to a text copy of the kit
  update's netlist and proves it equal to the changed RTL.
- The edit (``flow/metal_edit.tcl``) gives each gate of the patch a free
  spare of its kind and reconnects the changed pins. Gates of a group
  (the prefix of a hand-mapped instance's name, or a register named in
  ``forms.json``) take one cluster together: pinned groups first, the
  rest by the squared length of their nets, where a net that a register
  of the design drives counts four times and pays steeply beyond 330 um.
  A used spare flop takes the clock leaf of the nearest chain flop on its
  register's clock that drives no port, and a spare mux2 in front of its
  D makes it a scan flop that is stitched into that flop's chain right
  behind it (``flow/metal_scan.tcl``).
- The route (``flow/metal_route.tcl``) routes the changed nets with every
  other net held, and lets the router move a neighbour only where the held
  wiring leaves a violation.
- The repair (``flow/metal_repair.tcl``) extracts at ss and ff with the
  updated rules, times both modes, checks slew, load, fanout and antennas,
  and repairs by connecting free spares only: a diode on a net whose
  antenna ratio is over, a buf_8 on a net over its slew or load.
- Every stage compares every cell with the kit-update database and fails
  on a cell added, removed, moved or resized. Fill is not placed again.
- ``metal-layers`` (``scripts/gds_layers.py``) compares the two GDS files
  layer by layer, and ``metal-views`` writes the hand-off views.
- ``base-compare`` holds the frozen and kit-update databases to a build
  of the release whose masks stand (``BASE_REFERENCE``): the final DEF
  after its header (``scripts/def_body.py``) and the GDS with no layer
  allowed to differ.

The [frozen] table of ``signoff/longyan_ec_metal.toml`` starts from the
kit-update DEF and keeps the base layers (the same cells in the same
places, fill too), pins, pin order, outline and ports. The clock tree is
not kept, because the used spare flops become sinks of their leaves.

Compare mapping
~~~~~~~~~~~~~~~

A cluster holds two nand2 and two nor2, so it takes the first level of
four bits, and each bit loads an out_word register (sedfxtp_1, 0.107 pF
at ss) with the wire to its cluster. Only five clusters lie within the
reach of those registers (about 310 um with their own loads), so
``eco/metal/full_scale.v`` maps the compare by hand:

- A part is at full scale when its sign bit differs from the other
  fifteen bits and those are all equal. With the sign inverted the part
  is all ones or all zeros, so each group of four bits gives "not all
  ones" and "all zeros", through the cluster's mux2 and an inv_2, which
  carry up to about 450 um.
- Six groups take their bits straight from the registers, in the five
  near clusters and one at 340 to 350 um for four bits whose nets carry
  little else. The two other groups lie farther and take their bits
  through the near clusters' own buf_8 (four bits) and inv_2 (four bits).
  The group fed by inverted bits swaps its nand2 and nor2 and drives its
  results through its buf_8 and mux2.
- A cluster per part combines its four groups into "not full", and an
  a21oi with B1 low, beside the spare flop ``tx_word_full``, joins the
  parts.
- The set term (a21oi with B1 low) stands 33 um from the tx_valid
  register, which also drives its port. The flag, its clear and the read
  of STATUS bit 3 share the cluster beside the register block. The read
  folds the flag into B1 of the read mux's last gate (an o21ai), because
  that gate's own output is too weak to reach any cluster
  (``eco/metal/status_read.v``).

The clusters of every group are pinned in ``forms.json``. The spare
flop tx_word_full, the gate that joins the parts and the flop's scan mux
stand in one cluster 23 um from a chain flop of clk, whose leaf it takes:
free-running leaves are sparse there, and a stub of 118 um took a leaf
over the clock slew limit at tt (run 29). The repair then buffers the
four nets that cross more than a cluster's reach: the set term to the
flag (1.3 mm), the low part's result, one group's "not all ones" and
tx_word_full's output.

Metal revision 2
~~~~~~~~~~~~~~~~

Metal revision 2 makes a coefficient write that is answered OKAY always
reach the macro (interface, Resets). The clk domain acknowledges a COEF
write at the edge that sets coef_we, u_analysis registers it into
coef_write and coef_enable at the next edge, and the macro takes it at the
edge after that. rst_n can enter the clk domain between the last two, and
in the base design and metal revision 1 it clears coef_write and
coef_enable there, so the macro never sees a write that the register port
has already answered OKAY. In metal revision 2 those two registers have no
reset. While rst_n is asserted coef_we is low and the clearing pass keeps
u_analysis's clock running, so they are low one edge later, and a write
that was acknowledged before the reset entered completes.

The change is ``eco/metal2/rtl.patch`` and ``eco/metal2/tb.patch``,
applied after metal revision 1's patches. ``make metal2`` runs the stages
of ``make metal`` in ``build/metal2`` (``flow/metal2.mk``), starting from
metal revision 1's routed database, whose base layers and change it keeps.
The patch needs no mapping: ``scripts/metal_patch.py resets`` takes the
registers that ``eco/metal2/resets.json`` names and moves each one's
RESET_B to the tie-high net of the nearest spare cluster. The equivalence
of the patched netlist with the changed RTL then shows that the list is
complete. ID is not changed, so metal revision 2 reads 0x4C590101 like
metal revision 1. ``signoff/longyan_ec_metal2.toml`` signs it off on the
updated kit, with metal revision 1's DEF as the start of its [frozen]
table, which also keeps the clock tree.


Two-lane derivative
-------------------

``longyan_ec_lanes2`` is the same block at LANES = 2: 16 taps per subband
instead of 32, which covers 94 us of coupling instead of 187 us, for sites
whose coupling paths are short. Ports, clocks, modes, port budgets,
corners and targets are the four-lane design's, and so are the schedule
and the register map except for ID. It is built from the same RTL and
scripts, after the kit update and metal revisions 1 and 2, and the four-lane
design stays the main product, whose databases the derivative leaves as
they are (``make base-compare``).

Sources and kit
~~~~~~~~~~~~~~~

``make lanes2-TARGET`` runs TARGET with the derivative's settings
(``flow/lanes2.mk``) in ``build/lanes2``. Its sources are a copy of the
four-lane RTL, testbench and model with metal revision 1's three patches,
metal revision 2's two and then the patches of ``lanes2/`` applied, so
STATUS.CLIPPED and the coefficient port stage without reset are in its RTL
from the start, with the compare taken before the tx port registers as in
release 1.4.1. ``lanes2/rtl.patch`` sets the default of LANES to 2
and ID to 0x4C590200 (bits 15:8 give the product, bits 7:0 the revision).
``lanes2/design.json`` describes the copy, and
``signoff/longyan_ec_lanes2.toml`` signs it off.

The derivative starts after the kit update, so it is built on the updated
kit from synthesis on and needs no ECO. Synthesis reads the kit update's
slow Liberty, from which the banned cells are missing, and also bars them
by name. The layout runs on a copy of the platform whose layer RC and
typical Liberty are the kit update's, so every stage's estimates take the
raised wire capacitance, and the route repair and our own timing scripts
extract with the updated rules. Hold is repaired without dlygate4sd1_1
and dlymetal6s2s_1. ``make lanes2-banned-cells-check`` fails on any
banned cell in the synthesized netlist, the final netlist or the final
DEF, and ``make lanes2-banned-cells-fault`` shows it failing on a copy of
the netlist with one mux2_1.

The schedule does not change with the lane count. The output slot is a
fixed schedule constant, so the latency from a received sample to its
output stays 8,112 cycles (the impulse test), and the interval 13 cycles.
The partial sums reach u_norm at LS + 9k + 15 and each error leaves it
at LS + 9k + 20, so the last subband of frame n reaches synthesis at
cycle 624n + 1771, 101 cycles inside the two frames allowed (624n +
1872). With 16 taps the filter covers 768 samples, 94 us, and the
converge case, whose coupling has a path at 1,290 samples (157 us),
cancels 15.00 dB instead of 18.72 dB over its last 960 outputs.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Four lanes
     - Two lanes
   * - Taps per subband
     - 32
     - 16
   * - SRAMs
     - 14 (11 of 512x32, 3 of 256x32)
     - 10: hist0, taps0, hist1, taps1, dl_rx, dl_ref and ovl (512x32),
       coef, fft_a and fft_s (256x32)
   * - SRAM area
     - 3.67 mm2
     - 2.564 mm2, with 0.104 mm2 of 5 um keep-out rings
   * - First synthesis on the updated kit
     - 
     - 57,469 cells, 10,292 of them registers (the requirements' "about
       60,000")
   * - Cell area after the scan swap
     - 0.903 mm2
     - 0.651 mm2 (``make lanes2-util``)
   * - Scan chains
     - 10 of 1310 or 1311 flops
     - 10 of 1029 or 1030 flops

Outline
~~~~~~~

At the specification's 56% the free area is 0.651 / 0.56 = 1.162 mm2.
With the SRAMs and their keep-out rings the core is 3.830 mm2, and a 3:2
die with 5.5 um margins is 2407.56 x 1608.64 um (3.873 mm2, 56.1% by
``make lanes2-util``), within the die-area goal of 3.89 mm2.

A core 1598 um tall holds two turned 512x32 macros (683 um each) in a
column with 232 um between them, so any arrangement of turned columns
leaves a band about a third as tall as the four-lane design's 550 um.
The five columns below take 2063.7 um of width, which leaves 333 um for
four gaps and the east strip at 3.87 mm2. Every arrangement that we
judged at that size overflowed global routing by 35,000 tracks or more,
with setup at about -2.9 ns at ss after the clock tree (run 31), because
the logic filled the thin band to 87% and the 40 um keep-outs left the
gaps empty.

The gaps carry the SRAM ports to the band. In the four-lane design a gap
of 62 to 66 um carried three or four ports into a band of about 550 um
(runs 21 and 24). The derivative's band is about half as tall, so the
routes that a gap brings to it enter over half the length. We therefore
give a gap that carries four ports about twice the four-lane width, and
the middle gap, with two ports and the register port's read channel,
about the same. That is 110, 120, 110 and 115 um, with 39 um east of the
last column for the second ports of ovl and fft_s, a core of 2558 um and
a 3:2 die of 2569.10 x 1713.60 um (4.402 mm2). There the layout routes
(run 31), and the starting utilization is 38.6%. At 4.297 mm2 (41%) a
trial routed too, but left one pin over the slew limit after six rounds
of route repair, and with other gaps it overflowed global routing by
3,010 tracks. The die area and the utilization stay open, listed in
``signoff/pending``.

Floorplan
~~~~~~~~~

The stream runs west to east as in the four-lane design. The analysis
macros stand at the west with the stream pins, each lane between its
history and its taps, and the synthesis macros at the east with the
output pins.

.. list-table::
   :header-rows: 1

   * - Column
     - North
     - South
     - Ports facing west
     - Ports facing east
   * - 0
     - dl_rx
     - dl_ref
     - (die edge, unused sides)
     - dl_rx, dl_ref
   * - 1
     - coef
     - fft_a
     - coef port 1, fft_a port 0
     - coef port 0, fft_a port 1
   * - 2 (lane 0)
     - hist0
     - taps0
     - hist0, taps0 port 0
     - taps0 port 1
   * - 3 (lane 1)
     - hist1
     - taps1
     - taps1 port 1
     - hist1, taps1 port 0
   * - 4
     - ovl
     - fft_s
     - ovl port 0, fft_s port 0
     - ovl port 1, fft_s port 1 (east strip)

- The streams and clk enter the west edge through the channel between
  dl_rx and dl_ref, the output leaves the east edge through the channel
  between ovl and fft_s.
- The register port comes down the north edge, its write and response
  channels over the gap between coef and hist0 and its read channels
  over the middle gap. u_regs is guided to the top of the band under
  them. Reset and scan control come up the south gap nearest the first
  of those gaps, and each scan port the gap nearest the end of its chain.
- Keep-outs are those of the four-lane design with a 20 um soft keep-out
  along the faces towards gaps and edges in place of 40 um. With 40 um
  the keep-outs covered whole gaps and left the logic to the band (run
  31).
- The arrangement, the gaps and the pin regions are data in
  ``flow/floorplan_targets_lanes2.tcl``. The floorplan, pin, grid, spare
  and stitching scripts and our own utilization and floorplan checks read
  each design's targets through ``FLOORPLAN_TARGETS``, so both designs
  take the same path through them.

Grid, clock tree, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the four-lane design's (met4 straps every 108.56 um
over the band and in every gap and strip, met5 straps every 13.6 um across
the die as the block's supply pins, a met5 strap over a bar of each net of
each turned macro), with each SRAM taken at 4 mW for IR analysis. The
clock tree follows the same plan: port clocks at the SRAMs, the unit and
word gates as sinks of one tree, the kit's clock inverters and buffers of
sizes 4 to 16, and aclk's port buffers. Ten scan chains are stitched by
location as in the four-lane design, with the aclk flops between lockup
latches in one of them.

Spare clusters follow the spare-cell plan. The derivative's target is
every logic cell within 190 um of a full cluster. At a reach of 155 um
the layout holds 114 clusters (1,482 cells, 1.93% of the placed cells)
and the farthest logic cell is 157.0 um from a full one (run 34). A reach
of 175 um gave 86 clusters (1.55%) and 175.8 um on a trial layout. We
keep 155 um, which the derivative was signed off at, for its 33 um of
margin. A cluster covers at most 2 x 190^2 um2, 0.072 mm2, so the core
needs at least 60 clusters, 1.0% of the cells, before the gaps and
strips add their own: the plan's "about 1%" is a lower bound here.

The lane logic stands about one column west of its memories. On release
1.5's layout lane 0 stood round x = 756 um, under coef and fft_a, and
lane 1 round x = 1,294 um, under lane 0's memories, so lane 1's history
read data ran up to 1.5 mm from its capture flops (1,232 um for the
median bit), at the plan's limit for a signal without a register of its
own, and the mouth of gap 3/4 where that bus turns west was at 100.7% of
its vertical tracks at global route (design review DR-D7). On run 34's
layout the median x of the lanes' cells is 759 um and 1,403 um; the
lengths and the gap's use were not measured again. Sign-off's setup is
+0.329 ns at ss, so no guide was added. Should a change need margin there, a guide
for lane 1 between gaps 2/3 and 3/4, with u_norm east of it, would be
judged at global route first.
