======================
Hank-PDC design review
======================

The plan was reviewed against the requirements in two rounds before design
work, each working concrete cases through it. The first round gave findings 1
to 14, and the second, on the corrected plan, cases R1 to R6. Every fix below
is part of the Hank-PDC specification, and no requirement was eased.

The covers name the runs that check each fix. Model checks are the unit
tests in ``tests/test_model.py`` and the review runs in
``model/review_cases.py``. Bench runs are ``tb/hank_pdc_tb.sv`` with
``+test=NAME``, most of them fed by the vector cases in ``tests/cases/``.
These runs exist. A cover marked *planned* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - At 4 cycles a slot, one late bin pushes every later bin to every
       second slot, because each read met the previous write-back of its
       bank. At 3 cycles a write met a read of its bank in every slot
       (3.75 cycles a bin).
     - serious
     - Banks by bin parity, and bin b issues only in a slot of b's parity.
       In the built pipeline reads and write-backs also reach the macros in
       different phases (0 and 2). The 3-cycle option is replaced by R6.
     - RTL assertion on both banks in every run, and ``+test=stalls`` for the
       rate after single and repeated bubbles
   * - 2
     - A radius taken from the output follows the output down. Each chirp
       aims 1.8 dB below the last, and the coefficients decay to zero.
     - serious
     - The radius comes from the input, squared in the top as bins pass. R2
       then made it per bin.
     - ``review_cases.py`` coefficient gain within 1 dB of its settled value
       over 300 chirps at mu 0 and 40 at mu 4
   * - 3
     - A target at -45 degrees of linear polarization (y = -x) cancels with
       real weights, since nothing turns z_y towards z_x.
     - serious
     - Pass 2 turns the y row by a quadrant q from rho = z_x conj(csgn(z_y)).
       R1 made q per bin.
     - ``review_cases.py`` angles 0 to 180 degrees in 15 degree steps,
       mean loss within 0.7 dB of the coherent sum, and ``+test=angles``
   * - 4
     - With a_x + a_y = 1 one weight reaches 0x8000, which a signed operand
       reads as -0.5, and a_x = 1 does not fit.
     - serious
     - Q1.15 weights clamped to 0 to 0x7FFF, ``WEIGHT_INIT`` when
       S_x + S_y = 0.
     - ``test_weights_of_zero_and_one_sided_noise``, and ``+test=registers``
       with case ``zero`` (all-zero chirp, zero window in x, then in y)
   * - 5
     - A partition that is OFF at power-up sees no clock edge during the
       synchronous reset and starts with unknown state when enabled.
     - serious
     - Every clock gate, root gates included, is open while its domain's
       reset is asserted.
     - ``+test=resets`` (each reset alone and both, from every channel
       state in the run), and a four-state reset simulation from power-up with
       all channels ``OFF`` and then enabled (*planned*)
   * - 6
     - After one FLUSH, a core reset alone clears the copy and fires a
       phantom FLUSH, and a cfg reset alone fires a phantom ABORT.
     - serious
     - Toggle and copy cleared by either reset, SLVERR for ``COMMAND``
       during the core reset. Completed by R5.
     - ``+test=commands`` with a command write during a core reset, each
       reset alone after FLUSH and after ABORT, and a reset in each cycle of
       a command transfer
   * - 7
     - With link 1 idle, the shared reorder half never completes, so the
       other three channels stop after four chirps.
     - serious
     - A ping-pong per channel in the reorder SRAMs, switched at the
       channel's own chirp end, with a one-word write buffer.
     - ``+test=channels`` with link 1 idle while the others stream and a
       channel disabled and enabled again in mid-chirp
   * - 8
     - After a core reset in mid-chirp the source's remaining bins are
       counted from bin 0, and every later spectrum straddles two chirps.
     - serious
     - ``tlast`` closes a chirp, an early chirp is dropped and the buffered
       chirp flushed, a missing ``tlast`` discards through the next one.
     - ``+test=length`` (early and missing ``tlast``, a one-bin chirp) and
       ``+test=resets`` (core reset in mid-chirp)
   * - 9
     - Chirp n + 1 latches new parameters while the last bins of chirp n are
       still forming their error and weighting products.
     - minor
     - Two parameter sets selected by a parity tag carried with each bin.
     - ``+test=params`` with mu and s changed every chirp, compared bin for
       bin
   * - 10
     - W = 1, F = 0, s = 1 gives 1 from the three-input smoothing sum and 0
       from the formula.
     - minor
     - The borrow term, stated bit for bit with examples in the
       specification.
     - ``test_smoothing_identity_of_the_three_input_sum``,
       ``test_smoothing_needs_the_borrow``, and ``+test=params`` with odd
       shifts
   * - 11
     - On a 158 um core a centred 84 um coefficient bank overlaps the 42 um
       corner SRAMs by 5 um.
     - minor
     - The banks stand directly above the corner SRAMs, leaving a 30 um
       north band.
     - ``scripts/check_floorplan.py`` in CI and the macro check of
       sign-off
   * - 12
     - The top's flops (about 4,840) need 1,210 a chain on four chains.
     - minor
     - Five chains for the top and five per partition, at most 1,100 flops a
       chain.
     - chain lengths held by ``scripts/check_floorplan.py`` in CI
   * - 13
     - With 40% for the top side, channel 0's ``out_hold`` needs about
       360 ps against 355 ps.
     - minor
     - 70% (622 ps) for the top side, and a mid-row register on every signal
       that runs more than one partition width.
     - partition port budgets (622 ps) in sign-off and the flat timing
       script (*planned*)
   * - 14
     - A clock tree built to 60 ps slew at TT reads about 93 ps at SS.
     - minor
     - 85 ps clock-path slew in the SDC, met at SS, which keeps TT under
       60 ps.
     - clock-slew script in ``make signoff`` at every corner and mode
       (*planned*)
   * - R1
     - One quadrant per chirp (x 1, from the chirp sum rho = +0.6) makes
       bin 300 (y = -x) give 0.5x + 0.5y = 0 beside a co-polarized target
       at bin 100.
     - serious
     - q chosen per bin in pass 1 and stored in bit 0 of w_yx.re and
       w_yx.im of the bin's entry.
     - ``test_quadrant_keeps_an_antiphase_target``, ``review_cases.py``
       with +45 and -45 degree targets in one chirp, and ``+test=angles`` (each
       angle has a partner of the opposite polarization)
   * - R2
     - One radius for all bins shrinks a strong target 26 dB towards the mean
       power, and its target-to-noise ratio falls from 34 to about 18 dB.
     - serious
     - Each bin's own ``(|x|^2 + |y|^2) / 2`` as its radius, computed in the top
       and sent with the bin.
     - ``review_cases.py`` target to noise, in which the output ratio must not
       fall below the input ratio. It misses by 0.09 dB, because the per-bin
       quadrant also aligns the noise (``runs/model_review_cases.rst``).
   * - R3
     - The statistics of a dropped chirp are applied to a later valid chirp.
     - serious
     - A dropped chirp produces no statistics (``stat_drop``) and leaves the
       weights as they were.
     - ``test_dropped_chirp_gives_no_statistics``, ``+test=length`` and
       ``+test=flush_abort`` (dropped chirps between valid ones, output
       against the model, ``CH_CHIRPS``)
   * - R4
     - After ``ABORT``, the rest of the aborted chirp is taken as bin 0
       onwards of a new chirp.
     - serious
     - ``ABORT`` discards input, beats already in the FIFO included, through
       the aborted chirp's ``tlast``, and nothing when that ``tlast`` was
       already taken.
     - ``+test=flush_abort`` (ABORT in mid-chirp, discarded through its
       ``tlast``, and ABORT between chirps)
   * - R5
     - A cfg reset alone fires a command in the running core, because the
       core copy is reset one cycle after its toggle.
     - serious
     - The core fires no command while either synchronized reset is
       asserted, and holds the copy at 0 meanwhile.
     - ``+test=commands`` with three ABORTs and one FLUSH before a cfg reset
       alone in mid-chirp, and one FLUSH before a core reset alone
   * - R6
     - At 14 multipliers the 11-cycle loop needs more than 14 products in
       phase 2, and a 12-cycle loop meets reads in the SRAM.
     - serious (14 multipliers only)
     - A 12-cycle loop with the bank chosen by bin bit 2, and a bin issued
       only in a slot whose write-back uses the other bank.
     - schedule table in the specification. The option is not built, so no
       run covers it.
