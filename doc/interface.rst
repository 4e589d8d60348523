===========================
Hank-PDC interface
===========================

From outside, Hank-PDC is four spectra input links on its west edge, one
combined output link on its east edge and an AXI4-Lite register port on its
north edge, with two synchronous clocks and two asynchronous resets. Inside,
each link feeds one ``hank_channel`` partition over a credit-based bin port.
The number formats, the two passes and the statistics behind these ports are
defined in the Hank-PDC specification, which is cited here by section
title.


Top level ports (``hank_pdc``)
==============================

Delays are the external share of the cycle, as input and output delays in
the SDC, each with a minimum of 0, a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load. ``c`` is the channel, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 11 13 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 888.89 ps
     - core clock
   * - ``clk_cfg``
     - in
     - 1
     - 
     - 1,777.78 ps
     - register clock, rising edges on every other ``clk_core`` edge
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 889 ps to synchronizer
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - 889 ps to synchronizer
     - register reset, active low
   * - ``s_axis_in{c}_tdata``
     - in
     - 64
     - ``clk_core``
     - 580 ps
     - one bin: [15:0] x_i, [31:16] x_q, [47:32] y_i, [63:48] y_q
   * - ``s_axis_in{c}_tvalid``
     - in
     - 1
     - ``clk_core``
     - 580 ps
     - beat valid
   * - ``s_axis_in{c}_tlast``
     - in
     - 1
     - ``clk_core``
     - 580 ps
     - last bin of a chirp (bin 511)
   * - ``s_axis_in{c}_tready``
     - out
     - 1
     - ``clk_core``
     - 580 ps
     - beat accepted, driven from a flop
   * - ``m_axis_out_tdata``
     - out
     - 64
     - ``clk_core``
     - 400 ps
     - two combined bins of one channel
   * - ``m_axis_out_tvalid``
     - out
     - 1
     - ``clk_core``
     - 400 ps
     - beat valid
   * - ``m_axis_out_tlast``
     - out
     - 1
     - ``clk_core``
     - 400 ps
     - last beat of a spectrum (bins 510 and 511)
   * - ``m_axis_out_tdest``
     - out
     - 2
     - ``clk_core``
     - 400 ps
     - channel of the spectrum
   * - ``m_axis_out_tready``
     - in
     - 1
     - ``clk_core``
     - 400 ps
     - detection engine takes the beat
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``clk_cfg``
     - 890 ps
     - byte address
   * - ``s_axil_awprot``, ``s_axil_arprot``
     - in
     - 3
     - ``clk_cfg``
     - 890 ps
     - ignored
   * - ``s_axil_wdata``, ``s_axil_rdata``
     - in, out
     - 32
     - ``clk_cfg``
     - 890 ps
     - write and read data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_cfg``
     - 890 ps
     - byte enables
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``clk_cfg``
     - 890 ps
     - OKAY, SLVERR or DECERR
   * - ``s_axil_{aw,w,ar}valid``, ``s_axil_{b,r}ready``
     - in
     - 1
     - ``clk_cfg``
     - 890 ps
     - handshake
   * - ``s_axil_{aw,w,ar}ready``, ``s_axil_{b,r}valid``
     - out
     - 1
     - ``clk_cfg``
     - 890 ps
     - handshake
   * - ``scan_en``
     - in
     - 1
     - 
     - constant per mode
     - 1 in ``shift``, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - 
     - constant per mode
     - 1 in ``shift``: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 28
     - tester
     - 3 ns (shift)
     - [7:0] top chains, [5c+12:5c+8] channel c chains
   * - ``scan_out``
     - out
     - 28
     - tester
     - 3 ns (shift)
     - as ``scan_in``

The input links are on the west edge, the output on the east edge, and the
AXI4-Lite, clock, reset and test pins on the north edge.


Partition ports (``hank_channel``)
==================================

All partition ports are on the north edge, every one is registered inside the
partition at its pin, and all are timed on ``clk_core``. The budget is the
external share in ``func``, 70% of the period. In ``shift`` every port gets
3 ns against the 10 ns tester clock.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 12 50

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -  
     - clock, from the channel's root gate in the top
   * - ``rst_core_n``
     - in
     - 1
     - 622 ps
     - synchronized core reset, active low
   * - ``in_valid``
     - in
     - 1
     - 622 ps
     - one bin on ``in_data``, sent only against a credit
   * - ``in_data``
     - in
     - 64
     - 622 ps
     - the bin, in the input beat format
   * - ``in_radius``
     - in
     - 16
     - 622 ps
     - the bin's radius R
   * - ``in_last``
     - in
     - 1
     - 622 ps
     - the bin carried ``tlast``
   * - ``in_credit``
     - out
     - 1
     - 622 ps
     - one-cycle pulse per input FIFO entry popped
   * - ``out_valid``
     - out
     - 1
     - 622 ps
     - one combined bin on ``out_data``
   * - ``out_data``
     - out
     - 32
     - 622 ps
     - [15:0] out.re, [31:16] out.im
   * - ``out_last``
     - out
     - 1
     - 622 ps
     - bin 511 of a spectrum
   * - ``out_hold``
     - in
     - 1
     - 622 ps
     - issue no new slots
   * - ``stat_valid``
     - out
     - 1
     - 622 ps
     - one-cycle pulse at the end of every chirp, valid or dropped
   * - ``stat_drop``
     - out
     - 1
     - 622 ps
     - with ``stat_valid``: the chirp was dropped
   * - ``stat_rho_re``, ``stat_rho_im``
     - out
     - 32 each
     - 622 ps
     - with ``stat_valid``: rho sums of the chirp, two's complement
   * - ``par_weight_x``, ``par_weight_y``
     - in
     - 16 each
     - 622 ps
     - a_x and a_y, latched at bin 0 and at a flush start
   * - ``par_step_shift``
     - in
     - 4
     - 622 ps
     - mu, latched likewise
   * - ``par_smooth_shift``
     - in
     - 4
     - 622 ps
     - s, latched likewise
   * - ``ctl_enable``
     - in
     - 1
     - 622 ps
     - channel enabled
   * - ``ctl_flush``
     - in
     - 1
     - 622 ps
     - one-cycle pulse: flush command or timeout
   * - ``ctl_abort``
     - in
     - 1
     - 622 ps
     - one-cycle pulse: abort command
   * - ``sts_state``
     - out
     - 3
     - 622 ps
     - OFF 0, INIT 1, RUN 2, DRAIN 3, FLUSH 4
   * - ``sts_idle``
     - out
     - 1
     - 622 ps
     - 1 in OFF
   * - ``sts_length_error``
     - out
     - 1
     - 622 ps
     - one-cycle pulse per early or missing ``tlast``
   * - ``scan_en``
     - in
     - 1
     - 622 ps
     - scan shift, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 5
     - 622 ps, 3 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 5
     - 622 ps, 3 ns
     - scan chain outputs, tied 0 in the RTL and stitched after placement

The partition has 245 pins.


Register map
============

The registers are on AXI4-Lite, ``clk_cfg``, with 12-bit byte addresses and
32-bit words. Address bits [1:0] are ignored. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 12 40

   * - Address
     - Register
     - Access
     - Bits
     - Reset
     - Field
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - 0x48504443
     - block identifier ("HPDC")
   * - 0x004
     - ``CONTROL``
     - RW
     - [3:0]
     - 0
     - enable of channel c in bit c
   * - 0x008
     - ``COMMAND``
     - WO
     - [3:0]
     - 
     - writing 1 to bit c flushes channel c once
   * - 
     - 
     - 
     - [7:4]
     - 
     - writing 1 to bit 4 + c aborts the chirp in progress on channel c once
   * - 0x00C
     - ``STATUS``
     - RO
     - [3c+2:3c]
     - 0
     - state of channel c (OFF 0, INIT 1, RUN 2, DRAIN 3, FLUSH 4)
   * - 
     - 
     - 
     - [12]
     - 1 in reset
     - core reset asserted
   * - 
     - 
     - 
     - [19:16]
     - 0xF
     - channel c is OFF
   * - 0x010
     - ``LENGTH_ERROR``
     - RW1C
     - [3:0]
     - 0
     - sticky: channel c saw an early or missing ``tlast``
   * - 0x014
     - ``ADAPT``
     - RW
     - [3:0]
     - 4
     - step shift mu
   * - 
     - 
     - 
     - [11:8]
     - 2
     - smoothing shift s
   * - 0x018
     - ``NOISE_WINDOW``
     - RW
     - [8:0]
     - 448
     - first bin of the noise window
   * - 
     - 
     - 
     - [24:16]
     - 511
     - last bin (the window is empty when last < first)
   * - 0x01C
     - ``FLUSH_TIMEOUT``
     - RW
     - [23:0]
     - 0x010000
     - ``clk_core`` cycles, 0 disables the timeout
   * - 0x100 + c * 0x20
     - ``CH_RADIUS``
     - RO
     - [15:0]
     - 0
     - chirp radius of the last valid chirp
   * - 0x104 + c * 0x20
     - ``CH_NOISE_X``
     - RO
     - [31:0]
     - 0
     - N_x of the last valid chirp
   * - 0x108 + c * 0x20
     - ``CH_NOISE_Y``
     - RO
     - [31:0]
     - 0
     - N_y of the last valid chirp
   * - 0x10C + c * 0x20
     - ``CH_WEIGHTS``
     - RO
     - [15:0], [31:16]
     - 0x40004000
     - a_x, a_y in use for the next chirp to start
   * - 0x110 + c * 0x20
     - ``CH_RHO_RE``
     - RO
     - [31:0]
     - 0
     - rho.re sum of the last valid chirp
   * - 0x114 + c * 0x20
     - ``CH_RHO_IM``
     - RO
     - [31:0]
     - 0
     - rho.im sum of the last valid chirp
   * - 0x118 + c * 0x20
     - ``CH_CHIRPS``
     - RO
     - [15:0], [31:16]
     - 0
     - valid chirps, dropped chirps (each wraps)

The channel registers of channel c start at 0x100, 0x120, 0x140 and 0x160,
and offset 0x11C of each is unmapped. N_x and N_y are mean powers per bin in
units of 2^-30 of full scale, as defined in the specification section "Chirp
statistics and weights". ``CH_RHO_RE``, ``CH_RHO_IM`` and ``CH_CHIRPS``
change when the partition reports the end of a chirp, and ``CH_RADIUS``,
``CH_NOISE_X``, ``CH_NOISE_Y`` and ``CH_WEIGHTS`` when the divisions of a
valid chirp finish. A dropped chirp changes only the dropped count.
``CH_WEIGHTS`` is 0x40004000 while the channel runs ``INIT``. An enable set
again during ``DRAIN`` or ``FLUSH`` keeps the weights.

``STATUS`` and the channel registers are kept in the ``clk_core`` domain. A
core reset returns them to their reset values and a configuration reset does
not touch them. ``CONTROL``, ``ADAPT``, ``NOISE_WINDOW``,
``FLUSH_TIMEOUT`` and ``LENGTH_ERROR`` are kept in the ``clk_cfg`` domain.
A configuration reset returns them to their reset values and a core reset
does not touch them.

AXI4-Lite transfers
-------------------

The slave has one write and one read in flight. The write address and the
write data are accepted independently, in either order or together, and the
write commits in the cycle in which both are held. ``bvalid`` rises on the
edge of the commit, and neither ``awready`` nor ``wready`` is raised again
until the response has been taken. ``arready`` is high while no read is
outstanding, and ``rvalid`` rises on the second ``clk_cfg`` edge after the
address handshake, for every address. A read of a ``clk_cfg`` register takes
its value in the cycle of the address handshake. ``STATUS`` and the channel
registers are sampled in ``clk_core`` during the two cycles that follow.

=================================================  ================================
Access                                             Outcome
=================================================  ================================
read or write of a mapped register                 OKAY
write to an RO register                            ignored, OKAY
write to ``COMMAND`` while the core reset is       ignored, SLVERR
seen in ``clk_cfg``
read of ``COMMAND``                                0, OKAY
read of an unmapped address                        0, DECERR
write to an unmapped address                       ignored, DECERR
=================================================  ================================

Address bits [1:0] and ``awprot`` and ``arprot`` are ignored. ``wstrb`` is
honoured per byte on the RW registers, so a byte whose strobe is 0 keeps its
value. ``CONTROL``, ``COMMAND`` and ``LENGTH_ERROR`` have their fields in
byte 0, and a write with ``wstrb[0]`` at 0 changes no enable, fires no
command and clears no error, although it is answered as usual.

``ADAPT`` and ``NOISE_WINDOW`` may be written at any time. The partition
latches mu and s at bin 0 of each chirp and at each flush, and the window
applies to the statistics of the chirps that start after the write, so a
chirp never sees a mix of two settings.


Stream protocols
================

Input links
-----------

Each of the four links is AXI4-Stream with one bin per beat, 512 beats per
chirp and ``tlast`` on bin 511. There is no ``tkeep`` or ``tstrb``. Link c
feeds channel c only. A beat is taken in a cycle where ``tvalid`` and
``tready`` are both 1.

``tready`` comes from a flop and depends on registered state only, because
every link input goes straight into a flop beside its pin. It is raised only
when the link's 2-entry skid buffer can take the beat in its pin stage, a beat
that may be arriving in the same cycle, and one more. The link is open while
its channel is enabled and in ``RUN``. A link that is not open (core reset,
``OFF``, ``INIT``, ``DRAIN``, ``FLUSH``, or a disabled channel) still takes
beats through the ``tlast`` of a chirp that it has begun, with ``tready`` high
at most every other cycle so that the ``tlast`` of each taken beat is known
before the next is allowed, and then holds ``tready`` low. A channel takes at most one bin per 4 cycles (its
credits and metering), so a link runs at a quarter of the clock when
sustained, and ``tready`` falls whenever the partition's FIFO and the skid
are full.

The source must keep ``tvalid`` and the beat stable until it is taken, and a
chirp must be sent in full through its ``tlast``. A chirp that ends early, or
512 beats without ``tlast``, is dropped as described in the specification
section "Chirp framing".

Output link
-----------

The output is AXI4-Stream with ``tdest`` naming the channel. A beat carries
bins 2k ([31:0]) and 2k + 1 ([63:32]) of one channel, each as
[15:0] out.re and [31:16] out.im. A spectrum is 256 beats, bins in rising
order, with ``tlast`` on beat 255. Spectra are never interleaved. Each
leaves whole, in the order in which the spectra completed inside the block,
lower channel first when two complete in one cycle. A spectrum completes when
its last bin reaches the reorder. The bins of channels 2 and 3 and the
combined bins of channels 0 to 2 pass a mid-row register, and each channel
issues in its own slots, so channels fed in the same cycle need not complete
in one cycle. Four channels enabled together and flushed by one write leave
as 3, 0, 1, 2. The output keeps ``tvalid`` and the beat stable until
``tready``.

Chirp n of a channel leaves as a spectrum only if chirp n was valid. Its
bins are computed during chirp n + 1, or during a flush, and the spectrum
leaves once its last bin is in the reorder. A core reset ends the output at
once, so a spectrum being read out then ends without ``tlast``.


Requests that meet
==================

The table lists every case where two requests can meet on one register,
command or resource, and what happens. "Order free" means that the outcome
depends on timing that the specification does not fix, and a test must accept
each outcome listed. A chirp is "in progress at the input" from the cycle its
first beat enters the partition's FIFO until its ``tlast`` beat has entered,
and "issued" once at least one of its bins has entered pass 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - read and write of one register in one cycle
     - The read returns the value before the write, and the write takes
       effect as if alone. A read whose address handshake comes a cycle
       after the commit returns the new value.
   * - ``LENGTH_ERROR`` clear and a new error of the same channel in one
       cycle
     - The bit stays set, because the new error wins over the clear.
   * - ``COMMAND`` write while the core reset is asserted
     - SLVERR from the first ``clk_cfg`` edge after the synchronized core
       reset asserts until the first edge after it is released. No command
       fires, then or later. A write committed in the first ``clk_cfg``
       cycle of the reset can still get OKAY and fires nothing either.
   * - ``COMMAND`` write a few cycles before a core reset
     - Order free. The command may act or be lost with the reset.
   * - ``FLUSH`` in ``RUN`` with no chirp issued
     - The buffered chirp is flushed before the next chirp's bin 0, then the
       channel returns to ``RUN``. With nothing buffered the channel shows
       ``FLUSH`` for a cycle and gives no output.
   * - ``FLUSH`` while a chirp is issued
     - The chirp continues. The flush starts when its last bin has been
       issued and then combines that chirp, which is by then the buffered
       one.
   * - ``FLUSH`` during ``FLUSH``, ``DRAIN``, ``INIT`` or ``OFF``
     - Ignored. ``DRAIN`` is followed by a flush anyway.
   * - ``FLUSH`` timeout and ``FLUSH`` command together
     - One flush.
   * - ``ABORT`` while a chirp is in progress at the input and issued
     - The chirp is dropped at its first marked beat, its beats are discarded
       through its ``tlast``, and a flush completes the buffered chirp. No
       length error.
   * - ``ABORT`` while a chirp is in progress at the input but not issued
     - Its beats are discarded through its ``tlast`` and counted as a dropped
       chirp. The buffered chirp stays buffered and is combined beside the
       next chirp.
   * - ``ABORT`` between chirps
     - No effect. A chirp whose ``tlast`` has entered the FIFO is completed
       normally, even if its bins are still waiting.
   * - ``ABORT`` near a chirp boundary
     - Order free. Depending on the beats in flight in the top, either the
       next chirp has entered the FIFO and is aborted, or it has not and
       nothing is aborted.
   * - ``ABORT`` in the cycle in which the chirp's ``tlast`` enters the FIFO
     - The chirp is aborted and the discard ends with that beat.
   * - ``ABORT`` in ``OFF`` or ``INIT``
     - No effect.
   * - ``ABORT`` during ``FLUSH`` or ``DRAIN``
     - Same rule as in ``RUN``. Discards wait until the flush has finished.
   * - ``FLUSH`` and ``ABORT`` of one channel in one write
     - Both reach the partition in the same cycle. If the abort drops an
       issued chirp, its flush of the buffered chirp is the one asked for.
       Otherwise the aborted beats are discarded first and the buffered chirp
       is then flushed.
   * - enable cleared in mid-chirp
     - ``DRAIN``: the link takes the rest of the chirp, the chirp is
       combined by the flush that follows, then ``OFF``.
   * - enable cleared during ``INIT``
     - ``INIT`` completes, the channel passes through ``RUN``, ``DRAIN``
       and ``FLUSH`` without work and turns ``OFF``.
   * - enable set during ``DRAIN``
     - The channel returns to ``RUN`` and its link opens again.
   * - enable set during ``FLUSH``
     - The flush completes and the channel returns to ``RUN``.
   * - enable cleared while a ``FLUSH`` waits for the chirp in progress
     - The request is dropped, because ``DRAIN`` ends with a flush. If the
       enable is set again during ``DRAIN``, no flush runs.
   * - enable set while the link is in mid-chirp
     - The link is held until ``RUN``. The rest of that chirp then ends
       early and is dropped with a length error.
   * - both resets together
     - As each alone. Whichever is released first, no command fires, and
       channels stay ``OFF`` until ``CONTROL`` is written after the
       configuration reset ends.
   * - core reset alone
     - No beat accepted or valid from the first ``clk_core`` edge after the
       assertion, for a reset that falls at a ``clk_core`` edge. A reset that
       falls later in the cycle can still see one transfer complete on the
       next edge. ``clk_cfg`` registers keep their values,
       ``STATUS[12]`` is 1, the statistics registers return to reset values,
       enabled channels run ``INIT`` when it ends.
   * - configuration reset alone
     - No AXI4-Lite handshake completes from the first ``clk_cfg`` edge
       after the assertion, for a reset that falls at a ``clk_cfg`` edge. A
       reset that falls later in the cycle can still see one handshake
       complete on the next edge. The ``clk_cfg`` registers return to
       reset values, channels drain, flush and turn off, no command fires.
   * - AXI4-Lite request in the first cycle after the configuration reset
       ends
     - Waits for the ready outputs, which rise on the third ``clk_cfg`` edge
       after ``rst_cfg_n`` rises. The first handshake completes on the
       fourth edge.
   * - AXI4-Lite transfer in flight when the configuration reset asserts
     - Abandoned without a response.
   * - stream beat in the first cycle after the core reset ends
     - Not accepted: ``tready`` stays low until an enabled channel has
       finished ``INIT``.
   * - two spectra complete in one cycle
     - Lower channel leaves first. Channels fed in the same cycle can
       complete in different cycles (see "Output link").
   * - two channels' divisions due together
     - Lower channel first. Results of each channel appear about 168 cycles
       after it is served.
   * - reorder write and read on one SRAM in one cycle
     - The read goes first and the write waits in the one-word buffer, which
       is invisible at the ports.

Each reset must be held for at least 16 cycles of its own clock while that
clock runs. The reasons are given in the specification section "Resets".
