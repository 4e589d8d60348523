==========================
Hank-PDC integration notes
==========================

Hank-PDC is delivered as one hard block, ``hank_pdc``, that holds its four
``hank_channel`` partitions. The chip sees only the top level. The partition
views are needed to rebuild or time the top. Ports and registers are defined
in the Hank-PDC interface document, and the function in the Hank-PDC
specification.


Views
=====

The build writes every view under ``build/``, one folder per level, from a
clean checkout with ``make LEVEL=hank_channel`` and ``make LEVEL=hank_pdc``.
Nothing under ``build/`` is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``hank_pdc``
     - ``hank_channel``
   * - GDS
     - ``build/hank_pdc/final.gds``
     - ``build/hank_channel/final.gds``
   * - LEF abstract
     - ``build/hank_pdc/hank_pdc.lef`` (*plan*)
     - ``build/hank_channel/hank_channel.lef``, and a placement abstract for
       the top flow in ``build/hank_channel/abstract/``
   * - Liberty
     - ``build/hank_pdc/hank_pdc_{slow,typical,fast}.lib`` (*plan*)
     - ``build/hank_channel/hank_channel_{slow,typical,fast}.lib``, and the
       placement abstract's ``.lib`` beside its LEF
   * - netlist
     - ``build/hank_pdc/1_synth.v`` after synthesis, final netlist (*plan*)
     - ``build/hank_channel/1_synth.v``, ``build/hank_channel/4_place.v``
   * - SPEF
     - (*plan*)
     - (*plan*)
   * - SDC
     - ``constraints/hank_pdc_func.sdc``, ``constraints/hank_pdc_shift.sdc``
     - ``constraints/hank_channel_func.sdc``,
       ``constraints/hank_channel_shift.sdc``
   * - routed database
     - ``build/hank_pdc/final.odb``
     - ``build/hank_channel/final.odb``

Views marked *plan* have no make target yet. The SRAMs are ASAP7
``fakeram`` models, which come with one typical timing corner and no real
bit cells. Every timing and power figure that involves them is an estimate,
and the SDC derates their delays by a further 10%.


Clocks and resets
=================

``clk_core`` (888.89 ps) and ``clk_cfg`` (1,777.78 ps) must come from one
source with every ``clk_cfg`` rising edge on a ``clk_core`` rising edge.
The block times the paths between them as synchronous, so the chip must
deliver the two clocks to the block's pins balanced against each other, as
for any synchronous pair. In scan shift both clocks come from the tester at
10 ns with ``scan_en`` and ``test_mode`` at 1. ``scan_en`` and ``test_mode``
must be 0 in functional use.

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each is
synchronized inside the block, and each must be held low for at least 16
cycles of its own clock while that clock runs, because every register inside
takes the reset synchronously. The two resets may be asserted and released
in any order. A reset of one domain alone is safe. A core reset alone keeps
the register settings and restarts the enabled channels, and a configuration
reset alone returns the registers to their reset values, which turns every
channel off after its buffered data has left.

Each reset pin gates its domain's handshake outputs (the links' ``tready``,
``m_axis_out_tvalid`` and the AXI4-Lite readies and valids) as soon as it
falls, so no transfer completes on the edge at which the registers behind
them take the reset. The block is timed for a reset that falls at an edge of
its own clock, as from a reset controller on that clock. A reset that falls
later in the cycle can still see one transfer complete on the next edge.


Physical hand-off
=================

The top is about 583 x 198 um (*plan*) with the four input links on the west
edge and the output link on the east edge (M4 pins), and the AXI4-Lite
pins, the clocks and resets at the centre and the test pins on the north edge
(M5 pins). The final outline and pin positions are in the LEF.

The block routes signals on M1 to M7. M8 and M9 carry power only and form
the block's power grid hand-off: VDD and VSS bumps on a 50 um grid over the
block, VDD bumps from (25, 25) um and VSS bumps offset by 25 um in both axes,
each bump feeding the M9 straps under its 16 um pad. The chip must place its
bumps on that grid. The block's static IR drop is analysed to 1.8% at the top
and 0.6% in each partition at full load, which is 3% per rail at 1.25 times
full-load power.

The partition abstract, used only by the top, is about 105 x 158 um (*plan*)
with all 245 pins on the north edge on M5, routing obstructions up to M6 and
the M6 supply straps as its power pins. The top's M7 straps run over the
partitions and connect down to them.


Spectra source (range FFT)
==========================

* Link c carries the spectra of receive channel c, one bin per beat, 512
  beats per chirp, ``tlast`` on bin 511.
* ``tready`` comes from a flop, gated by the core reset, and is valid about
  309 ps after the clock edge at the pin, which leaves the source 580 ps.
  The source's ``tdata``, ``tvalid`` and ``tlast`` may arrive up to 580 ps
  after the edge.
* A channel takes one bin per 4 cycles when sustained. A faster source is
  held by ``tready``. ``tready`` can also be low for a whole flush (2,048
  cycles) and for ``INIT`` (256 cycles) after enabling. A gap in the source
  costs the channel one extra slot, because bins issue only in slots of their
  own parity.
* The source must send every chirp through its ``tlast``, also after an
  ``ABORT``. The block discards the rest of an aborted chirp as it arrives,
  and the first beat after that ``tlast`` is bin 0 of the next chirp.
* The source should start sending on a chirp boundary. A chirp that is
  entered part way, after a core reset or after the channel is enabled while
  the source is in mid-chirp, is dropped with a length error, and the next
  chirp is aligned again.
* When no beat follows a chirp's ``tlast`` within ``FLUSH_TIMEOUT`` cycles
  (default 65,536), the block flushes that chirp on its own. The next chirp
  then gives its spectrum one chirp later.


Detection engine
================

* The output is one AXI4-Stream with ``tdest`` naming the channel. Each
  spectrum is 256 beats of two bins, whole and never interleaved with
  another channel's, with ``tlast`` on its last beat.
* Spectra leave in the order in which they complete, which need not be
  channel order.
* At full load the block produces one combined bin per cycle, half a beat,
  so ``m_axis_out_tready`` may be low for half the cycles without slowing the
  inputs. Longer holds push back through to the input links.
* A core reset ends the output at once. A spectrum being read out then ends
  without ``tlast``, and the engine must discard the partial spectrum.
* ``m_axis_out_tready`` may arrive up to 400 ps after the edge, and the
  output is valid 400 ps before the next edge.


Software
========

* Enable a channel in ``CONTROL`` and wait for ``STATUS`` to show ``RUN``
  before relying on the link.
* A chirp's spectrum is computed during the next chirp. The last chirp
  before a pause therefore leaves only when the next chirp arrives or a
  flush runs (``FLUSH`` command, ``FLUSH_TIMEOUT`` or disabling the
  channel).
* To stop a channel cleanly, clear its enable bit and wait for
  ``STATUS[16 + c]``. The chirp in progress and the buffered chirp still
  leave the block.
* ``LENGTH_ERROR`` is sticky and cleared by writing 1.


Known limitations
=================

* Only ``MULTIPLIERS = 10`` is built. The 8 and 14 multiplier schedules are
  specified but have not been implemented or verified.
* A spectrum is combined with the weights of the chirp before it in a stream
  of back-to-back chirps, because the divisions of a chirp finish only during
  the next one. Where the gap between two chirps is longer than the
  divisions (up to about 680 cycles), and for a flush started that long
  after a chirp, the chirp's own weights are used.
* The flush that completes the buffered chirp after a drop uses weights that
  depend on the length of the dropped chirp (see the specification section
  "Chirp statistics and weights").
* The coefficients written by a dropped chirp's pass 1 stay as the priors of
  the next chirp.
* w_yx keeps one LSB less than the other coefficients, because its low bits
  hold the phase quadrant.
* A core reset cuts the output spectrum being read out.
* SRAM timing and power are from the typical-corner ``fakeram`` models and
  are estimates.
