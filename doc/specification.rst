=========================
Hank-PDC specification
=========================

Hank-PDC combines the X and Y polarization spectra of the four receive channels
of the lidar SoC into one spectrum per channel. For each range bin it adapts a
2 x 2 complex rotation that follows fiber and target depolarization, and it
then weights the two rotated outputs by their noise floors and adds them in
phase. The block is built in ASAP7 for 1.125 GHz at the slow corner (SS,
0.63 V, 100 C) as one channel partition, ``hank_channel``, that is hardened
once and placed four times under the top level ``hank_pdc``.

Figures in this document are at the slow corner unless stated otherwise.
Figures marked *plan* are design targets or estimates that have not been
measured yet. The ports and registers are specified in the Hank-PDC
interface document, and chip-level use is described in the Hank-PDC
integration notes.


Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - Level
     - Module
     - Contents
     - Cells (plan)
   * - Partition
     - ``hank_channel``
     - adaptation (pass 1), combining (pass 2), input FIFO, sequencer,
       four ``fakeram_256x64`` (spectra buffer) and two ``fakeram_256x128``
       (coefficients)
     - 24,000
   * - Top
     - ``hank_pdc``
     - ingress, distribution, chirp statistics, divider, output reorder with
       two ``fakeram7_256x256``, egress, AXI4-Lite registers, power control,
       and ``u_channel0`` to ``u_channel3``
     - 14,000 of its own

The SRAM wrapper instances are ``u_spectra_a0``, ``u_spectra_a1``,
``u_spectra_b0``, ``u_spectra_b1``, ``u_coef_bank0`` and ``u_coef_bank1`` in
the partition and ``u_reorder_ram0`` and ``u_reorder_ram1`` in the top. Each
wrapper holds its macro as ``u_macro``. A wrapper registers the request,
address and write data in flops beside the macro, so a read request presented
before edge E0 is sampled by the macro at E1 and its data is used in the cycle
after E1. The wrapper forces ``ce_in`` low while the channel is powered off or
``scan_en`` is 1.

The partition parameter ``MULTIPLIERS`` sets the number of real 16 x 16
multipliers of a channel, and with it the bin slot ``BIN_CYCLES``.

=============  ==========  =====================  ======================
MULTIPLIERS    BIN_CYCLES  Bins per cycle, block  Status
=============  ==========  =====================  ======================
8              5           0.8                    specified, not built
10 (default)   4           1                      built
14             3           1.33                   specified, not built
=============  ==========  =====================  ======================

Only ``MULTIPLIERS = 10`` is built, and the RTL stops elaboration with an
assertion for any other value. The 8 and 14 schedules below are kept so that
either option can be taken up later from a reviewed loop.


Clocks and modes
================

``clk_core`` runs at 888.89 ps and ``clk_cfg`` at 1,777.78 ps. Both are
divided outside the block from one source, so every rising edge of
``clk_cfg`` coincides with a rising edge of ``clk_core`` and paths between the
two clocks are timed as synchronous. The partition has ``clk_core`` only.

There are two modes. In ``func`` the two clocks run as above with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both clocks come from the
tester at 10 ns with ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is
27 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation. The
SRAM models exist at the typical corner only, so their delays get a further
10% derate at every corner and the timing figures of paths through them are
estimates.


Data formats
============

A chirp is 512 range bins on each link, and one input beat is one bin.

=====================  ====================================================
Item                   Format
=====================  ====================================================
input beat, spectra    [15:0] x_i, [31:16] x_q, [47:32] y_i, [63:48] y_q,
entry (64 bits)        each signed Q1.15
per-bin radius R       16 bits unsigned, Q1.15 units
coefficient part       signed Q2.14, identity 0x4000
coefficient entry      [15:0] w_xx.re, [31:16] w_xx.im, [47:32] w_xy.re,
(128 bits)             [63:48] w_xy.im, [79:64] w_yx.re, [95:80] w_yx.im,
                       [111:96] w_yy.re, [127:112] w_yy.im
phase quadrant q       2 bits: q[0] in bit 0 of w_yx.re, q[1] in bit 0 of
                       w_yx.im
weights a_x, a_y       Q1.15, 0 to 0x7FFF, used as positive signed operands
step shift mu,         4 bits each, 0 to 15
smoothing shift s
combined bin           [15:0] out.re, [31:16] out.im, signed Q1.15
=====================  ====================================================

The notation below uses these functions. ``sgn(a)`` is +1 for a >= 0 and -1
otherwise, so ``sgn(0)`` is +1. ``sat16(v)`` clamps v to -32768 to 32767, and
``negsat(v)`` is ``sat16(-v)``. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity, and ``>>`` is a logical shift of a value that is
never negative. All sums are formed at full width before any shift, so the
only rounding is the one written.

Because q lives in the two low bits of w_yx, each use of a stored w_yx
(smoothing, apply, update, combining) reads those bits as 0, and the
write-back replaces them with the new q. The y-to-x coefficient therefore
moves in steps of 2^-13 instead of 2^-14. ``INIT`` writes identity with q = 0 into all
512 entries.


Pass 1: adaptation
==================

Pass 1 runs on bin b of chirp n as it arrives, with input x = x_i + j x_q and
y = y_i + j y_q, its radius R, and the stored entry W of bin b. Its finished
coefficients are written back to entry b and serve as the neighbour of bin
b + D. D is 3 at 8 and 10 multipliers and 4 at 14.

Radius
------

The top computes R from the input as the bin passes and sends it with the bin
on ``in_radius``::

   R = min((x_i^2 + x_q^2 + y_i^2 + y_q^2) >> 16, 65535)

with integer squares. This is ``(|x|^2 + |y|^2) / 2`` in Q1.15 units. Each bin
has a radius of its own, so the update holds each output at the input power
instead of pulling strong targets towards the chirp mean. For example, a
target of x = y = 0.4(1+j) (13107 in all four parts) gives
4 x 13107^2 = 687,173,796 and R = 10485.

Smoothing
---------

The prior P is the stored entry pulled towards F, the finished coefficients of
bin b - D of the same chirp (the value written back for that bin, with the q
bits read as 0). For each of the eight parts, with s the smoothing shift::

   P = W + ((F - W) >>> s)

F - W is formed in 17 bits and the result always lies between W and F, so P
needs no saturation. Bins 0 to D - 1 use P = W. F is chosen by bin number
(the RTL keeps the finished rows of the last three bins by bin number modulo
3), so a stall never changes which neighbour is used.

The RTL prepares the W terms one cycle ahead and forms the sum as::

   P = (W - (W >>> s) - 1) + (F >>> s) + 1 - borrow
   borrow = 1 when (F mod 2^s) < (W mod 2^s), else 0

all in 16 bits. The borrow restores the carry of the low s bits that the two
shifts lose, and the result equals the formula above for all inputs. Without
it the sum W + (F >>> s) - (W >>> s) differs by one LSB. Two examples:

=====  =====  ===  ===============  ==========================  ======
W      F      s    W+((F-W)>>>s)    W+(F>>>s)-(W>>>s)           borrow
=====  =====  ===  ===============  ==========================  ======
1      0      1    1 + (-1) = 0     1 + 0 - 0 = 1               1
-3     4      2    -3 + 1 = -2      -3 + 1 - (-1) = -1          1
=====  =====  ===  ===============  ==========================  ======

With the borrow both rows give the formula's value (0 and -2).

Two details of the RTL serve timing only. The shift s is read from the chirp's
parameter set one cycle before the terms (in phase 1 for row x and phase 3 for
row y), and an assertion checks that the set has not changed by the time the
terms are formed. The adaptation loop also runs on its own copy of the phase
counter, so that its wide row selects do not load the sequencer's counter.

Apply
-----

The rotated outputs are z_x = p_xx x + p_xy y and z_y = p_yx x + p_yy y.
Each real and imaginary part is a sum of four products in Q3.29, for
example::

   sum = p_xx.re x_i - p_xx.im x_q + p_xy.re y_i - p_xy.im y_q
   z_x.re = sat16((sum + 2^13) >>> 14)

and the other three parts alike. With identity coefficients and the example
target above, z_x.re = (16384 x 13107 + 2^13) >>> 14 = 13107.

Modulus error
-------------

::

   e_x = clamp(((z_x.re^2 + z_x.im^2) >> 15) - R, -32768, 32767)

and e_y alike from z_y. In the example, ``|z_x|^2 >> 15`` = 343,586,898 >> 15 =
10485, so e_x = 0 and a target with equal power in both polarizations leaves
identity coefficients unchanged.

Update
------

The gradients are g_x = (e_x z_x.re, e_x z_x.im) and g_y = (e_y z_y.re,
e_y z_y.im), in Q2.30. For row r in {x, y} with gradient g_r, and column c in
{x, y} with input c (x for the first column, y for the second), the
sign-data term is u = g_r conj(csgn(c))::

   u.re = g.re sgn(c.re) + g.im sgn(c.im)
   u.im = g.im sgn(c.re) - g.re sgn(c.im)
   w_rc.re = sat16(p_rc.re - (u.re >>> (16 + mu)))
   w_rc.im = sat16(p_rc.im - (u.im >>> (16 + mu)))

so w_xx and w_xy use g_x, and w_yx and w_yy use g_y.

Phase quadrant
--------------

The constant-modulus update fixes the modulus of each output but not the phase
between z_x and z_y. Pass 1 therefore picks, for each bin, the quarter turn
that brings z_y nearest the phase of z_x, from the same z_x and z_y::

   rho.re = z_x.re sgn(z_y.re) + z_x.im sgn(z_y.im)
   rho.im = z_x.im sgn(z_y.re) - z_x.re sgn(z_y.im)

=========================================  ===  ====
Condition                                  q    Turn
=========================================  ===  ====
abs(rho.re) >= abs(rho.im), rho.re >= 0    0    x 1
abs(rho.re) >= abs(rho.im), rho.re < 0     2    x -1
abs(rho.re) < abs(rho.im), rho.im >= 0     1    x j
abs(rho.re) < abs(rho.im), rho.im < 0      3    x -j
=========================================  ===  ====

The entry written back for bin b is the updated w with the q bits of bin b in
bit 0 of w_yx.re and w_yx.im.

The partition also adds rho.re and rho.im of all bins of the chirp into two
32-bit two's complement sums that wrap, and reports them at the chirp's end.
They are a diagnostic only and take no part in the data path.

For example, with identity coefficients bin 300 has x = 0.1(1+j) and y = -x
(3277 and -3277 in the four parts). Then z_x = x, z_y = y, rho = (-6554, 0) and
q = 2. A single quadrant for the whole chirp would be taken from the sum of
all bins and, with a stronger co-polarized target elsewhere, would be 0, so
this bin would cancel in pass 2.


Pass 2: combining
=================

Pass 2 combines bin b of the buffered chirp n - 1 beside pass 1 of bin b of
chirp n. It uses the same read of entry b, which at that moment still holds
chirp n - 1's final coefficients w and its quadrant q, and the buffered input
x' and y' of bin b from the spectra buffer.

First the y row is turned by q with ``negsat``, for w_yx and w_yy alike:

======  =======================
q       (re, im) of j^q w
======  =======================
0       (re, im)
1       (negsat(im), re)
2       (negsat(re), negsat(im))
3       (im, negsat(re))
======  =======================

Then the weighted coefficients and the output are::

   c_x = a_x w_xx + a_y (j^q w_yx)
   c_y = a_x w_xy + a_y (j^q w_yy)
   c.part = sat16((a_x w1.part + a_y w2.part + 2^14) >>> 15)      (Q2.14)
   out = c_x x' + c_y y'
   out.part = sat16((sum + 2^13) >>> 14)                          (Q1.15)

where the output sums are formed like the apply sums of pass 1.

Continuing the example of bin 300 with a_x = a_y = 0x4000: q = 2 turns w_yy
into (-16384, 0), so c_x = (8192, 0) and c_y = (-8192, 0), and
out.re = (8192 x 3277 + 8192 x 3277 + 2^13) >>> 14 = 3277. The target comes
out whole instead of cancelling.

Pass 2 beside pass 1 of chirp n uses the weights of the parameter set that
chirp n latched. A flush, which runs pass 2 alone, latches the weights at its
start.


Multiplier schedule and the adaptation loop
===========================================

A bin needs 40 real products: 24 in pass 1 (16 apply, 4 squares, 4 error
scalings) and 16 in pass 2 (8 weightings, 8 apply). The multipliers are shared
by both passes on a fixed modulo schedule, so bins that overlap in the
pipeline never compete for a multiplier, with or without bubbles. A
multiplier takes registered operands and gives a registered product two edges
later, so operands loaded at the end of cycle k give a product that is used
in cycle k + 3.

Pipeline at 10 multipliers
--------------------------

A free-running phase counter (0 to 3) divides time into slots. In phase 3 the
sequencer decides the work of the next slot (a pass 1 bin with its pass 2
partner, a flush bin, or a discarded beat), pops the bin from the input FIFO
and sends the coefficient read request. The token then moves through five
slot stages, A to E. Cycles below are counted from c0, phase 0 of stage A,
which is the cycle in which the coefficient macro samples the read.

=====  =====  =====================================  ==============================
Cycle  Phase  Pass 1                                 Pass 2
=====  =====  =====================================  ==============================
c-1    3      issue, read request, bin popped
c0     0      macro reads entry b, spectra write
c1     1      entry registered
c2     2      row x terms of W (see Smoothing)
c3     3      row x smoothed, 8 products loaded
c4     0      row y terms of W                       8 weighting products loaded
c5     1      row y smoothed, 8 products loaded
c6     2      z_x summed and rounded
c7     3      z_x saturated, 2 squares loaded        c_x, c_y registered, spectra
                                                     read request
c8     0      z_y summed and rounded
c9     1      z_y saturated, 2 squares loaded        x', y' registered
c10    2      e_x, 2 error products loaded, rho      8 apply products loaded
c11    3      q registered
c12    0      e_y, 2 error products loaded
c13    1      row x update terms                     output summed and rounded
c14    2      row x finished                         output register
c15    3      row y update terms                     ``out_valid`` at the pin
c16    0      row y finished
c17    1      write-back request
c18    2      macro write of entry b
=====  =====  =====================================  ==============================

Multipliers 0 to 7 take the row products of pass 1 (loaded in phases 3 and 1)
and the products of pass 2 (phases 0 and 2). Multipliers 8 and 9 take the
squares (phases 3 and 1) and the error products (phases 2 and 0). Every phase
therefore loads 10 products.

Each row closes its loop from smoothing to finished coefficients in 12
cycles: row x of bin b smooths in c3 and is finished at the end of c14. At one
bin a slot, bin b + 3 smooths its row x in c15, so every bin smooths towards
a row that was finished in the cycle just before. The same holds for row y two cycles later. A late
bin only adds slack, because bin b always issues at least three slots after
bin b - 3. The loop runs through the finished-row registers and not through
the SRAM, so the write-back (c18) is off the loop.

The latency from the issue of a bin to its combined partner at the
partition's output pin is 16 cycles (c-1 to c15).

Options at 8 and 14 multipliers
-------------------------------

These two options are not built. Their schedules below keep the first
pipeline of the design, in which the read is sampled in c0, smoothing of both rows happens
in c1 and the write-back is sampled in c12 (a 12-cycle loop from read to
write-back). They would be re-derived on the row-split pipeline above before
either option is implemented.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Products (issue cycle)
     - 8 multipliers (5-cycle slot)
     - 14 multipliers (3-cycle slot)
   * - row x apply (8), row y apply (8)
     - c2, c3
     - c2, c3
   * - z_x squares (2), z_y squares (2)
     - c5, c6
     - c5, c6
   * - e_x z_x (2), e_y z_y (2)
     - both c9
     - c8, c9
   * - row updates
     - both in c11
     - x in c10, y in c11
   * - pass 2 weighting (8)
     - c5 (6), c6 (2)
     - c4 (8)
   * - pass 2 apply (8)
     - c9 (4), c11 (4)
     - c7 (6), c8 (2)
   * - products per phase 0, 1, ...
     - 8, 8, 8, 8, 8
     - 12, 14, 14
   * - write-back (c12) lands in
     - phase 2 of slot + 2
     - phase 0 of slot + 4
   * - neighbour distance D
     - 3
     - 4

At 5 cycles bin b - 3 finishes by cycle 5b - 4, long before bin b smooths.
At 3 cycles bin b - 4 finishes at the end of cycle 3b - 1, one cycle before
bin b smooths in 3b + 1. An 11-cycle loop at 3 cycles a slot cannot be
scheduled, because the apply, the squares and the error scalings of pass 1
would all fall in phase 2 and need more than 14 multipliers there. With the
12-cycle loop the write-back lands in phase 0, on the read of a later bin,
which the bank rule below resolves.


Coefficient banks and issue rule
================================

The entry of a bin is read once per slot and serves both passes. The
entries are split over ``u_coef_bank0`` and ``u_coef_bank1``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - MULTIPLIERS
     - Bank of bin b
     - Address in bank
     - Issue rule
   * - 8 (not built)
     - b[0]
     - b[8:1]
     - any slot but the two after one in which bin b issued
   * - 10
     - b[0]
     - b[8:1]
     - bin b issues only in a slot whose number has the parity of b, and
       only while no pass 1 token of bin b is in stages A to D
   * - 14 (not built)
     - b[2]
     - {b[8:3], b[1:0]}
     - bin b issues in slot t only if the bin issued in slot t - 4, whose
       write-back lands in slot t, belongs to the other bank, and if bin b
       issued in none of slots t - 4 to t - 1

A read of an entry never overtakes an earlier write-back of that entry, so
every chirp starts from the entries that the chirp before wrote, dropped
chirps included. At 10 multipliers a token writes back in c18, in stage E,
after the read of a token issued up to four slots later. Bin b therefore
waits while a pass 1 token of bin b is in stages A to D, which compares
``read_bin`` with the bins of those four stages. In a stream of whole chirps
an entry is read again 512 slots after its write-back, so only a chirp that
follows a dropped chirp of four bins or fewer is held, for four slots after
one of one or two bins and for two after one of three or four bins. The same rule holds the flush bins, although a flush never reads an
entry that the chirp before it is still writing.

At 10 multipliers the macros sample reads in phase 0 and write-backs in
phase 2, and ``INIT`` writes only while nothing is read, so no bank can see a
read and a write in one cycle. The RTL asserts this on both banks. The
parity rule dates from the first pipeline, in which the write-back landed in
the read phase, and the sequencer still applies it. Its cost is that a bin
that misses its slot waits two, after which the bins again fill every slot. The slot counter restarts at the end of
``INIT``.

At 3 cycles a slot, bins 0 to 3 are in bank 0, bins 4 to 7 in bank 1 and so
on. In an unbroken stream bin b writes back in the slot where bin b + 4
reads, and b + 4 is in the other bank. After a bubble a bin can be held one
slot when the write-back of an earlier bin of its own group would land on its
read.

The spectra buffer is a ping-pong. Half A is ``u_spectra_a0`` (bins 0 to
255) and ``u_spectra_a1`` (bins 256 to 511), half B is ``u_spectra_b0`` and
``u_spectra_b1``. Chirp n writes one half (in c0) while pass 2 reads chirp
n - 1 from the other (request in c7), and the halves swap at the end of each
valid chirp. A dropped chirp does not swap them, so the next chirp writes over
it.


Chirp statistics and weights
============================

The top's ``chirp_statistics`` of each channel squares the four parts of each
bin as it is sent to the partition (one multiplier, four squares in a 4-cycle
slot) and forms R and these sums over the chirp:

* T, the sum of x_i^2 + x_q^2 + y_i^2 + y_q^2 over all 512 bins,
* S_x, the sum of x_i^2 + x_q^2 over the noise window,
* S_y, the sum of y_i^2 + y_q^2 over the noise window.

The window is bins ``first`` to ``last`` inclusive from ``NOISE_WINDOW``, and
it is empty when last < first. When a valid chirp ends, the shared
``stat_divider`` computes, for the channel:

::

   L   = last - first + 1, or 0 for an empty window
   N_x = floor(S_x / L), N_y = floor(S_y / L)        (0 when L = 0)
   t   = floor(S_y 2^15 / (S_x + S_y))
   a_x = min(t, 0x7FFF)
   a_y = min(0x8000 - t, 0x7FFF)
   RADIUS = min(T >> 25, 0xFFFF)

When S_x + S_y = 0, a_x = a_y = 0x4000 (``WEIGHT_INIT``). The weight of
each polarization is the other's share of the noise, so a_x = N_y / (N_x +
N_y) within one LSB and a_x + a_y = 1 within one LSB. For example S_x = 3 and
S_y = 1 give t = 8192, a_x = 0x2000 and a_y = 0x6000. RADIUS is the chirp
mean of the per-bin radius and is reported only.

A chirp is valid when it has 512 bins and its ``tlast`` on bin 511. A dropped
chirp (early ``tlast``, missing ``tlast`` or ``ABORT``) produces no
statistics. The partition reports the end of every chirp with ``stat_valid``
(in phase 3 of stage C of its last bin or of its discarded ``tlast`` beat),
with ``stat_drop`` set for a dropped chirp. On a valid report the top takes
the rho sums and queues the channel for the divider, and it publishes the
chirp radius with the division results. On a dropped report it discards its
sums and keeps all results, and only the dropped count changes.

The divider serves one channel at a time, lowest channel first. A channel
takes three divisions of 32, 32 and 16 steps at two cycles a step, about 168
cycles in all (about 10 when the noise window is empty, because all three
divisions are then skipped). Four channels that end their chirps together
are therefore done within about 680 cycles, which is a third of the next
chirp. These figures are counted from the RTL and have
not been measured.

When the weights apply
----------------------

The partition latches ``par_weight_x``, ``par_weight_y``,
``par_step_shift`` and ``par_smooth_shift`` at bin 0 of each chirp into the
parameter set of that chirp's parity, and at the start of each flush. Every
bin in flight carries its set, so the last bins of one chirp keep their
parameters after the next chirp has latched its own. The top drives a
channel's ``par_weight_*`` with the latest results from the divider. They
are ``WEIGHT_INIT`` while the channel runs ``INIT``, and an enable set again
during ``DRAIN`` or ``FLUSH`` keeps them. A chirp or a flush therefore uses
the weights of the latest valid chirp whose divisions had finished when it
latched its set.

In a stream of chirps sent back to back the divisions of chirp n finish
during chirp n + 1, so:

* the statistics of valid chirp n are used from chirp n + 2 (counting every
  chirp, dropped ones included), whose pass 1 latches them and whose pass 2
  combines chirp n + 1 with them,
* chirps 0 and 1 after ``INIT`` use ``WEIGHT_INIT``,
* a flush that starts at least 2,000 cycles after a chirp's last beat uses the
  weights of that chirp,
* the flush that completes the buffered chirp after a dropped chirp uses the
  weights of the chirp before the drop if its divisions finished before the
  flush started, and otherwise the set that the dropped chirp latched.

For the last case the dropped chirp must have lasted longer than the
divisions, from about 45 bins for a channel alone up to about 170 bins for
channel 3 behind three other channels. Tests that compare with the model keep
dropped chirps clear of that range. The testbench checks that the weights of
chirp n are published when chirp n + 2 starts.

``ADAPT`` and ``NOISE_WINDOW`` written during a chirp take effect with the
next chirp, mu and s at its bin 0 and the window for its statistics.


Channel states and power sequencing
===================================

========  ====  ==================================================================
State     Code  Behaviour
========  ====  ==================================================================
OFF       0     root gate closed, SRAMs disabled, no input taken, ``sts_idle`` 1
INIT      1     identity and q = 0 written to both banks at once, 256 cycles
RUN       2     input taken, pass 1 with pass 2 of the buffered chirp beside it
DRAIN     3     enable cleared: the chirp in progress at the input is finished
FLUSH     4     pass 2 alone over the buffered chirp, one bin a slot, no input
========  ====  ==================================================================

Setting a channel's enable bit in ``CONTROL`` opens its root gate, and the
partition runs ``INIT`` and then enters ``RUN``. The slot counter restarts
when ``INIT`` ends. The first chirp after ``INIT`` has no pass 2 output
because nothing is buffered. From then on chirp n's combined bins leave the
partition during chirp n + 1.

Clearing the enable bit moves a channel in ``RUN`` to ``DRAIN``. Its link
still accepts the chirp in progress through its ``tlast`` and then holds
``tready`` low, and the top keeps the channel enabled until its skid buffer
is empty and every credit has come back. ``DRAIN`` ends when the chirp in
progress has been issued and the input FIFO is empty, at once if no chirp is
in progress. ``FLUSH`` then combines the buffered chirp, one bin a slot and
each entry read once, and the partition goes to ``OFF`` when its pipeline is
empty. The top keeps the root gate open for 15 more cycles, which covers the
round trip of ``ctl_enable`` and ``sts_idle`` through the pin registers, and
then closes it. Setting the enable bit again during ``DRAIN`` returns the
channel to ``RUN``, and during ``FLUSH`` it returns to ``RUN`` when the flush
has finished.

A flush also runs from ``RUN`` on the ``FLUSH`` command and when
``FLUSH_TIMEOUT`` cycles have passed since the ``tlast`` beat of the last
chirp was sent to the partition without another beat following. The cycles
are compared with the current ``FLUSH_TIMEOUT``, so a value written while a
chirp waits applies at once, and one at or below the cycles already passed
starts the flush at once. A flush requested while a chirp is in progress
(at least one of its bins issued) waits until that chirp's last bin has been
issued, and then combines that chirp. A flush requested between chirps runs before the next chirp's bin 0,
even if that bin is already waiting in the FIFO. With nothing buffered the
channel passes through ``FLUSH`` for a cycle without output. After a flush the
channel returns to ``RUN``, and its next chirp runs pass 1 alone, like the
first chirp after ``INIT``. A full flush of 512 bins takes 2,048 cycles.

In ``OFF`` a partition draws leakage only, because its clock is stopped at
the root and its SRAM wrappers hold ``ce_in`` low. The top's per-channel
units are to be gated with it (see "Clock tree and gating").


Chirp framing
=============

``tlast`` closes a chirp. The partition counts bins from 0 after each
``tlast``, after a drop and after ``INIT``. The length error is reported by a
one-cycle ``sts_length_error`` pulse when the offending bin is issued, and
the top keeps it in the sticky ``LENGTH_ERROR`` register.

``tlast`` before bin 511
   The chirp is dropped, with no output and no statistics. The length error is
   set, and the bin count restarts with the next beat. Pass 2 of the buffered
   chirp has combined the same number of bins beside the dropped chirp, and a
   flush completes its remaining bins.

Bin 511 without ``tlast``
   The chirp is dropped likewise and the length error is set. The buffered
   chirp has been fully combined beside it. Input is discarded through the
   next ``tlast``, and the drop is reported when that beat is discarded.

``ABORT``
   A chirp is in progress at the partition's input from the cycle its first
   beat enters the input FIFO until its ``tlast`` beat has entered. An
   ``ABORT`` in that time marks the beats of the chirp in the FIFO, and all
   later beats through its ``tlast``, for discarding. If bins of the chirp had
   already been issued, the chirp is dropped at the first marked beat and a
   flush completes the buffered chirp from the bin where pass 2 stopped. If
   none had been issued, the marked beats are simply discarded and the
   buffered chirp stays buffered for the next chirp. The drop is reported
   when the ``tlast`` beat is discarded. ``ABORT`` does not set the length
   error. An ``ABORT`` outside a chirp in progress has no effect.

Discarded beats leave the FIFO at one a slot, each returning its credit, and
wait while a flush runs.

The entries that a dropped chirp's pass 1 has written stay in the coefficient
banks as priors for the next chirp, which is harmless because they are
ordinary adapted coefficients. The spectra halves swap only at the end of a
valid chirp, so the next chirp writes over the dropped one. After a drop with
a flush nothing is buffered, and the next chirp runs pass 1 alone.

A core reset in the middle of a chirp leaves the source part way through it.
The partition counts the rest as a new chirp, which ends early at the
source's ``tlast`` and is dropped with a length error, so the stream realigns
after one chirp.


Flow control
============

Input
-----

Each link passes through a ``stream_ingress`` with a flop beside each pin, a
2-entry skid buffer and ``tready`` driven from a flop. The source leaves only
35% of the period, so ``tvalid`` and the beat go into the pin flops and nothing
else, and ``tready`` is decided from registered state. It is raised only when
the skid can take the beat in the pin stage, a beat that may be arriving in the
same cycle, and one more. The link is open while its channel is enabled and in
``RUN``. A closed link still accepts beats through the ``tlast`` of a chirp
that it has begun, with ``tready`` high at most every other cycle, because the
``tlast`` of a beat is known only once it sits in the pin stage. It then holds
``tready`` low. After the enable bit is cleared the channel stays enabled for
three more cycles, which is the time that a first beat taken in the last open
cycle needs to reach the count of chirps started at the link.

The partition's input FIFO holds 8 bins (64 data, 16 radius and ``last``
bits each). The top starts with 8 credits per channel after reset and sends a
bin only when it holds a credit, and the partition pulses ``in_credit`` for
one cycle whenever it pops an entry, discarded beats included. The top sends
at most one bin per 4 cycles to each channel, because its statistics
multiplier squares the four parts of a bin in that time. Every signal that
runs more than one partition width along the row gets a mid-row register:
the bins and credits of channels 2 and 3, and the combined bins and
``out_hold`` of channels 0 to 2.

Output
------

The partition emits at most one combined bin a slot on ``out_valid``,
``out_data`` and ``out_last`` (bin 511). The top's ``output_reorder`` gathers
8 bins of one channel into a 256-bit word (bin 8k + i in bits
[32i + 31 : 32i] of word k) and writes it into the channel's half of the
reorder SRAMs. Channel c owns words 64c to 64c + 63 of ``u_reorder_ram0``
and of ``u_reorder_ram1`` and switches between them at its own spectrum end,
so an idle or newly enabled channel never holds back the others. A spectrum
is queued for reading when its last bin reaches the reorder, lower channel
first when two complete in one cycle, and queued spectra are read one word
every 4 cycles, four beats a word. Reads win the SRAM, and a write that meets
a read of its SRAM moves to a one-word buffer, so that no gathered word waits
longer than 4 cycles. Writes need one cycle in eight and reads one in four,
so the buffer always drains.

``out_hold`` stops the partition from issuing new slots (discards go on).
The reorder raises it for a channel while the half that the channel fills is
still being read, and from bin 496 of a spectrum on while the other half is
still being read, so that bin 0 of the next spectrum can never reach a half
in use. The 16-bin lead covers the bins that can still arrive after the hold
is raised. They are the bins already issued (16 cycles from issue to the
output pin and one mid-row register) and those issued while the hold travels
through the hold register, the mid-row register, the partition's pin register
and up to one slot to the next issue decision, at most about 7 bins
(*estimate*).

A held partition stops taking bins from its FIFO, its credits run out, and
the hold reaches the link's ``tready``.

Throughput
----------

Each channel takes one bin per 4-cycle slot, so the four channels produce one
combined bin per cycle between them. An output beat carries two bins, so the
egress needs ``m_axis_out_tready`` only half of the time. Reading four
channel spectra takes 1,024 beats against the 2,048 cycles in which the
partitions fill the other halves. The target is at least 995 combined bins
per 1,000 cycles at full load, and the testbench's workload run prints the
measured rate as ``FIGURE output_bins_per_kcycle``. The parity issue rule
means that an input bubble costs two slots instead of one, so the rate is
only reached with sources that keep each FIFO supplied.


Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asynchronous active-low inputs. Each
passes through its own ``reset_sync`` (two flops with asynchronous clear,
bypassed by ``test_mode``), and every other register takes the synchronized
reset synchronously, because the ASAP7 scan flop has no asynchronous reset.
The partition receives the synchronized core reset on its ``rst_core_n`` and
registers it once at its pin. Each reset pin also gates its domain's
handshake outputs (``s_axis_in*_tready``, ``m_axis_out_tvalid`` and the
AXI4-Lite readies and valids) from the moment it falls, because the registers
behind them take the synchronized reset only at the next edge, and no
transfer may complete on that edge. The pin serves rather than the
synchronizer's output, whose clear delay would not fit the links' port
budget. After the release the outputs follow their registers, which are
still in reset. Every clock gate, the root gates included, is
open while its domain's reset is asserted, so a partition that is ``OFF``
still sees the edges that apply its reset.

Core reset alone
   No input beat is accepted (``tready`` 0) and no output beat is valid. The
   ingress, distribution, statistics, divider, reorder, egress and the
   partitions return to their reset state, and with them the values read
   through ``STATUS`` and the channel registers, which live in the
   ``clk_core`` domain. The ``clk_cfg`` registers (``CONTROL``, ``ADAPT``,
   ``NOISE_WINDOW``, ``FLUSH_TIMEOUT`` and ``LENGTH_ERROR``) keep working and
   keep their values, and ``STATUS[12]`` reads 1. A ``COMMAND`` write is
   answered with SLVERR and has no effect. Enabled channels run ``INIT`` again
   when the reset ends. A spectrum that was being read out ends without
   ``tlast``.

Configuration reset alone
   No AXI4-Lite handshake completes and the ``clk_cfg`` registers return to
   their reset values. With ``CONTROL`` at 0 every channel drains, flushes
   and turns off in the normal way, so the chirp in progress and the buffered
   chirp still leave the block. The statistics registers keep their values.

Commands
   ``FLUSH`` and ``ABORT`` cross from ``clk_cfg`` as toggles. A toggle and its
   ``clk_core`` copy are cleared by either reset, and the core side fires a
   command only when the toggle differs from the copy and neither
   synchronized reset is asserted. While either is asserted the copy is held
   at 0. A reset of one domain alone therefore never fires a command, whatever
   the number of commands issued before it.

The ``clk_cfg`` side sees the core reset through a register, one
``clk_cfg`` cycle late. A ``COMMAND`` write that commits in the first
``clk_cfg`` cycle of a core reset can still be answered OKAY, but its toggle
is cleared at the next ``clk_cfg`` edge and the copy is held meanwhile, so it
fires nothing. A write that commits in the first ``clk_cfg`` cycle after the
core reset ends still gets SLVERR. A command written a few cycles before a
core reset can be lost with the reset.

Each reset must be held for at least 16 cycles of its own clock, with that
clock running. The longest path that the core reset travels is:

==============================================================  ==================
Step                                                            ``clk_core`` edge
==============================================================  ==================
``reset_sync`` output asserts (asynchronous clear)              0
root gate's enable flop takes the reset (it is ORed into the    1, or 2 if the
flop's input)                                                   assertion meets
                                                                the rising edge
root gate opens (the ICG latch takes the enable while the       next edge
clock is low)
partition pin register takes the reset                          same edge
every partition register takes the reset                        next edge
==============================================================  ==================

Every register in the block has thus taken the core reset within 4 edges of
its assertion, and the top's own registers within 1. The ``clk_cfg``
registers take the configuration reset at the first ``clk_cfg`` edge, and the
command copies in ``clk_core`` see it one ``clk_core`` edge later. Release
takes two edges of the synchronizer and then the same path, so each register
sees at least 12 edges of asserted reset where one is enough, because all
registers clear on a single edge. Pipelines, skid buffers and handshakes
therefore need no more than the path itself. The minimum of 16 cycles is a
margin of four times the path and leaves room for reset fan-out
registers that the flow may add.

When an ``OFF`` channel's root gate closes after the reset, the partition's
pin register can still hold the asserted reset. The partition then leaves
reset on the first edge after it is enabled, which is harmless because all
its registers have already taken the reset.

After ``rst_cfg_n`` rises, the AXI4-Lite ready outputs rise on the third
``clk_cfg`` edge (two synchronizer edges and one for the ready flops), and
the first handshake completes on the fourth.


Floorplan
=========

Utilization counts standard cells, tap cells and macros over the core area,
as the floorplan tool and the placement report do. It starts at 54% at global
placement with the scan flops in.

Partition
---------

The six SRAMs take 4 x 16.72 x 42 + 2 x 16.72 x 84 = 5,618 um^2, and the
cells were first estimated at 3,400 um^2. At 54% the core is
(3,400 + 5,618) / 0.54 = 16,700 um^2, and at 1:1.5 that is about 105.5 um
wide and 158.3 um tall. The flow sets the width so that the east SRAMs end
flush with the core on the site grid, and adds a 2.16 um margin on each
side.

The synthesis of the partition gives 27,399 cells and 4,646 flops (run P4 in
the table of runs). At 54% the floorplan makes a core of 110.4 x 166.3 um and a
die of 114.8 x 170.6 um, and placement ends at 54.7%. These figures follow the
RTL until it is frozen.

``u_spectra_a0`` (mirrored) and ``u_spectra_b0`` sit in the south-west and
south-east corners. ``u_coef_bank0`` stands on the west edge, mirrored so
that its pins face east, and ``u_coef_bank1`` on the east edge with its pins
facing west, each directly above its corner SRAM from y = 42 um plus the halo
to about 128 um. The adaptation loop and the multipliers between them are
then about 35 um from either pin edge, and a north band of about 30 um
remains. ``u_spectra_a1`` (pins west) and ``u_spectra_b1`` (mirrored, pins
east) stand back to back at the middle of the south edge with 18 um channels
on each side, which also take the corner SRAMs' pins. The south row then uses
16.72 + 18 + 2 x 16.72 + 18 + 16.72 = 102.9 um of the 105.5 um width. Every
macro is flush with a core edge and none is rotated.

All 245 partition pins are on the north edge, over the input FIFO, the
sequencer and the output and statistics registers. Each pin has its register
within 10 um.

Top
---

The four partitions stand in a row, ``u_channel0`` in the west, with 12 um
channels between them. The core height is the partition outline and a 30 um
north strip, and the width is set to make the outline 3:1. What is left
east of a 30 um west band (for the ingress) and the row of partitions is the
east band, which must hold the two 33.25 x 84 um reorder SRAMs stacked with
their pins west, the reorder logic beside them and the egress at the east
pins, at least 33.25 + 20 um.

With the first estimate of the partition (about 110 x 163 um outline) the top comes to about
583 x 198 um (*plan*), from 163 + 30 um plus margins in height, and 30 + 4 x 110
+ 3 x 12 = 506 um of west band and row with about 75 um of east band. With
the partition as synthesized (114.8 x 170.6 um die) the top's die is
628.6 x 209.5 um, with 11.83 um channels and a 95.2 um east band, and placement ends at 71.8% with the partitions counted as
macros (run T5).

The north strip carries the input distribution eastward (256 bits falling to
64 as channels are passed), the combined outputs, each channel's statistics
above its partition, and at the centre the registers, power control, divider
and the ``clk_core`` root.

The four input links (268 pins) are on the west edge, the combined
output (69 pins) on the east edge, and the AXI4-Lite (112 pins), clocks and
resets (at the centre) and test pins (east part) on the north edge. Each
link's ``tdata``, ``tvalid`` and ``tlast`` form a group on the upper 122 um
of the west edge, link 0 highest. The four ``tready`` pins stand together
above them at the top of the edge, next to their flops, which take the
credits from the distribution in the north strip, and on the shortest wire
from ``rst_core_n``, which gates them.

Signal routing stops at M6 in the partition and at M7 at the top. M8 and M9
carry power only.


Timing budgets
==============

Top ports
---------

=====================================  ==============  =======================
Ports                                  Clock           In and out delay
=====================================  ==============  =======================
``s_axis_in*`` (west)                  ``clk_core``    580 ps (65%)
``m_axis_out_*`` (east)                ``clk_core``    400 ps
``s_axil_*`` (north)                   ``clk_cfg``     890 ps
``scan_in``, ``scan_out`` (shift)      tester          3 ns
=====================================  ==============  =======================

All with a minimum of 0, a ``BUFx2_ASAP7_75t_R`` driver and 10 fF load. The
range FFT drives the spectra links without retiming, which is why a flop sits
beside each west pin and ``tready`` comes from a flop: 889 - 580 - 27 =
282 ps remain for the wire from the pin to its flop. The two reset pins are
bounded to one ``clk_core`` period to their synchronizers. They are also
bounded to the handshake outputs that they gate, by their own clock's period
less the output delay (309 ps to ``tready``, 489 ps to
``m_axis_out_tvalid``, 888 ps to the AXI4-Lite pins), so that a reset that
falls at an edge of its clock stops every transfer at the next edge. The test pins are constant in ``func``.

Partition ports
---------------

Every partition input and output is registered at its pin, so the partition
side needs only the pin-to-flop wire, setup or clock-to-output, and the
clock skew, about 130 ps (*plan*). The budgets therefore give 70% of the
period, 622 ps, to the top side and leave 889 - 622 - 27 = 240 ps inside the
partition. With 40% for the top side the path of ``out_hold`` to channel 0,
about 370 um from the reorder, needed about 360 ps on M4 against 355 ps. With
70% and a register mid-row for any signal that runs more than one partition
width, the longest top-side path is a flop, up to one partition width plus a
channel and the strip height of wire (about 150 um) and the skew between the
top's and the partition's registers.

The top's tree is balanced so that its port registers and the partitions'
registers see the same mean arrival within 30 ps, with the partition's own
insertion delay read from its timing view.

Adaptation loop
---------------

At 10 multipliers each row's loop from smoothing to finished coefficients
is 12 cycles, the spacing of bins b - 3 and b, and cannot be pipelined deeper
because bin b smooths towards the finished row of bin b - 3. Bin b - 3 is
finished one cycle before bin b smooths, so the loop has no spare cycle, and
each of its stages (smoothing into the multiplier operands, the rounded sum,
the error, the update with saturation) must close in one 889 ps cycle.


Clock tree and gating
=====================

The ``clk_core`` root is at the north centre of the top. Four root gates
(``clock_gate`` wrappers around ``ICGx1_ASAP7_75t_R``, one per partition)
drive trunks to the partitions' clock pins. Their enable flops sit beside
them on the top's register tree. On the root net the flops would take their
own inputs from registers on the leaves, about 420 ps later, and those paths
failed by 218 ps. From the tree, the flop loses that insertion delay only on
the short hop to its gate, which leaves about 280 ps at SS. The core reset
reaches the gates only through those flops, so that the reset synchronizer
sits on the register tree like any other register. SRAM clock pins are
tapped about 50 ps early, which gives their inputs the 50 ps hold time
without hold buffers.

The SDC limits clock-path slew to 85 ps and the tree is built to meet it at
the slow corner. Buffer transitions at SS are about 1.55 times those at TT
(BUFx12f 64 ps against 42 ps), so 85 ps at SS keeps the typical corner under
60 ps. A script in ``make signoff`` reads the slew at each pin of the clock
tree at each corner and mode and fails where one is over 85 ps.

At least 92% of all flops must be behind a clock gate, counted over the
flattened block. Every partition flop is behind its root gate, so the
partitions count in full. The flops of the top must be gated by channel
(statistics, distribution and reorder gather of a channel that is ``OFF``) to
bring the share to 92%. With 4 x 4,562 partition flops from the first
synthesis and about 4,840 top flops (*plan*), at most about 1,850 flops may
stay ungated, so about 3,000 top flops need a gate. The top's own gates hold
6,287 of its 7,711 flops on the placed top of run T6, and the share over the
flattened block is 94.6% with the root gates and 91.1% without them. The test
enable of each gate is ``scan_en``, and the reset of its domain is ORed into its enable.


Power grid and IR drop
======================

The partition has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch,
with M5 crossing the SRAMs' M4 pins and the M6 straps as its supply pins.
The top continues that grid and adds M7 straps at 5.4 um over the partitions
down to their M6, and M8 and M9 straps 2 um wide at 8.333 um for power only.
(With M7 at 10.8 um and M8 and M9 1.6 um wide at 25 um, the top's drop was
3.28%, run T7.) VDD and VSS each
have bumps on a 50 um grid, VSS offset from VDD by 25 um in both axes, and
each bump feeds the M9 straps under its 16 um pad.

Static drop scales with current, so the limit of 3% per rail at 1.25 times
full-load power is 3 / 1.25 = 2.4% at full load (15.1 mV of 0.63 V). The
drops of the two levels add. The partition gets 0.6% (3.8 mV), since its
current travels only from the M6 pins through M5 and M1 over a short
distance, and the top gets 1.8% (11.3 mV) for the M9 to M6 path that carries
the current of all four partitions and the reorder. The analysis uses the
SRAM power at the full-load access rate: 1.5 mW per 256x64, 2.5 mW per
256x128 and 4.5 mW per 256x256 (estimates).


Scan
====

Scan flops replace every flop except the two reset synchronizers. Each
partition has 5 chains (``scan_in[4:0]``, ``scan_out[4:0]``) and the top
has 8 of its own, so the top has 28 scan ports each way. Bits 0 to 7 are the
top's, and bit 8 + 5c + k is chain k of channel c. Chains are stitched by
location after global placement and hold at most 1,100 flops each, which
leaves room for an ECO under the hard limit of 1,200. The chain counts come
from the first synthesis: the partition's 4,562 flops make about 912 a chain,
and the top's own 7,499 flops need 8 chains of about 940. The plan had
estimated about 4,840 flops for the top and 5 chains, which would have put
about 1,500 flops in each. A full load of
1,100 shifts takes 11 us at 100 MHz.


Power targets
=============

Full load is all four channels streaming with adaptation on. Standard-cell
power in the other workloads is measured against it.

==============================  ===================  ====================
Workload                        Target               Estimate (*plan*)
==============================  ===================  ====================
idle: clocks running, all OFF   at most 15%          under 10%
one channel streaming, 3 OFF    at most 40%          about 35%
full load                       100%                 reference
==============================  ===================  ====================

The one-channel estimate counts one active partition (24,000 of 110,000
cells) and a fully active top (14,000), with the other three partitions at
leakage only. The idle estimate assumes the top's per-channel gates, so
that only the ungated flops (at most 8%), the ungated part of the clock trees
and leakage remain. Without those gates the clock load of the top stays on in
idle and the estimate does not hold. No SRAM of an ``OFF`` channel
may see an enabled access in either workload.


Verification hooks
==================

The bit-exact model in ``model/`` writes the vectors in ``tests/cases/``,
and the top testbench checks the combined output bin for bin against them.
The RTL asserts in every cycle that no coefficient bank is read and written
at once. The testbench checks that the weights of chirp n have been published
when chirp n + 2 starts. The idle and one-channel runs give the activity for
the power figures, and the check that no SRAM of an ``OFF`` channel sees
``ce_in`` asserted in them is still to be written (*planned*).
