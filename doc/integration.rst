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

The views of each level are built from a clean checkout with
``make views LEVEL=hank_channel`` and then ``make views LEVEL=hank_pdc``.
The partition comes first, because the top is timed with its views. Each
level has its own folder under ``build/``, and nothing under ``build/`` is
kept in the repository. The final stage writes the routed database, netlist
and GDS, and the views stage writes the rest into ``abstract/``.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``hank_pdc``
     - ``hank_channel``
   * - routed database
     - ``build/hank_pdc/final.odb``, ``build/hank_pdc/final.def``
     - ``build/hank_channel/final.odb``, ``build/hank_channel/final.def``
   * - GDS
     - ``build/hank_pdc/abstract/hank_pdc.gds``
     - ``build/hank_channel/abstract/hank_channel.gds``
   * - LEF abstract
     - ``build/hank_pdc/abstract/hank_pdc.lef``
     - ``build/hank_channel/abstract/hank_channel.lef``
   * - Liberty, one file a corner
     - ``build/hank_pdc/abstract/hank_pdc_{slow,typical,fast}.lib``
     - ``build/hank_channel/abstract/hank_channel_{slow,typical,fast}.lib``
   * - netlist
     - ``build/hank_pdc/abstract/hank_pdc.v``
     - ``build/hank_channel/abstract/hank_channel.v``
   * - SPEF
     - ``build/hank_pdc/abstract/hank_pdc.spef``
     - ``build/hank_channel/abstract/hank_channel.spef``
   * - SDC, functional mode
     - ``build/hank_pdc/abstract/hank_pdc_func.sdc``
     - ``build/hank_channel/abstract/hank_channel_func.sdc``
   * - SDC, scan shift mode
     - ``build/hank_pdc/abstract/hank_pdc_shift.sdc``
     - ``build/hank_channel/abstract/hank_channel_shift.sdc``

The GDS and the netlist in ``abstract/`` are copies of the final stage's
``final.gds`` and ``final.v``. The netlist has no fillers or tap cells, and
the top's netlist instantiates ``hank_channel`` four times as a cell of its
own. The SPEF is extracted from the final database and serves all three
corners, because the kit has one set of extraction rules. Beside the views,
the stage leaves ``abstract/LEVEL_view.sdc``, the constraints that the
Liberty files are written from, and ``reports/view_early_late_CORNER.rpt``.
Neither is needed by the chip. The partition's folder also holds the
placement abstract that the top flow uses before the partition is routed
(``hank_channel_placed.lef`` and ``hank_channel.lib``).

Each SDC holds one mode as sign-off times it, and loads on its own with the
Liberty files, the netlist and the SPEF. The functional mode is the case
analysis of ``constraints/LEVEL_func.sdc`` read ahead of
``constraints/LEVEL.sdc``, and the shift mode is
``constraints/LEVEL_shift.sdc``. Those files call a helper of the sign-off
tool that is not part of the hand-off, so the views stage reads them on the
final database and writes out plain SDC. Port delays then count from a fixed
register clock pin (``-reference_pin``), the one whose clock arrival is
nearest the mean of the level's registers at all three corners together.
Sign-off picks that register for each corner on its own, so in a session of
one corner the port paths can differ from sign-off's by the chosen
register's distance from that corner's mean, which is at most 0.1 ps on the
partition's layout. The top's SDCs derate each partition view by its own
corner's factor, and they look the views up quietly, so that a session needs
only the views of the corners that it loads.

The SRAMs are ASAP7 ``fakeram`` models, which come with one typical timing
corner and no real bit cells. Every timing and power figure that involves
them is an estimate, and the SDC derates their delays by a further 10%.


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
falls. Drive each reset from a reset controller on its own clock, so that it
falls at an edge of that clock (Hank-PDC interface, "Requests that meet").


Physical hand-off
=================

The top is 628.56 x 209.52 um. The four input links have their pins on the
west edge, with the four ``tready`` pins together at its top (y from 203.5
to 204.0 um), and the output link on the east edge (M4 pins). The AXI4-Lite
pins, the clocks and resets (at the centre) and the test pins are on the
north edge (M5 pins). The final outline and pin positions are in the LEF.

The block routes signals on M1 to M7. M8 and M9 carry power only and form
the block's power grid hand-off. The chip must place its bumps on the grid
that the IR-drop sign-off analysed, given here in the block's coordinates
with the origin at the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 52
     - 13, at 14.32 + 50i for i = 0 to 12
     - 4, at 17.26 + 50j for j = 0 to 3
   * - VSS
     - 48
     - 12, at 39.32 + 50i for i = 0 to 11
     - 4, at 42.26 + 50j for j = 0 to 3

The bumps are 16 um pads on a 25 um lattice, VDD and VSS alternating in
both axes, so that each rail's bumps are 50 um apart and VSS sits 25 um off
VDD. Every pad must lie on the die, so the rows span at most 209.52 - 16 um,
and 7 pitches of 25 um (8 rows) fit. They are centred, so the first
row is at (209.52 - 7 x 25) / 2 = 17.26 um and the last at 192.26 um. The
first column is the first VDD M9 strap at least half a pad in from the west
edge (14.32 um), and 25 columns fit before 628.56 - 8 um, the last at
614.32 um. VDD takes the even columns of the even rows and VSS the odd
columns of the odd rows. Each bump feeds every M9 strap of its rail under
its pad (one for VDD, two for VSS), at the pad's centre and 6 um above and
below it. The block's static IR drop is analysed to 1.8% at the top and
0.6% in each partition at full load, which is 3% per rail at 1.25 times
full-load power.

The partition abstract, used only by the top, is 114.912 x 170.64 um with
all 245 pins on the north edge on M5, routing obstructions up to M6 and the
M6 supply straps as its power pins. The top's M7 straps run over the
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
