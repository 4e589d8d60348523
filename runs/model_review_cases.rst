Model runs of the review cases
==============================

We ran the model cases behind design review findings 2 and 3 with the default ADAPT values
(mu 4, s 2) by ``python3 model/review_cases.py``, which exits with 1 when a figure misses its
bound. It ran in about 5 s and ended with ``review cases: FAIL``. Three figures meet their bounds
and the target-to-noise figure misses its own by 0.09 dB.

Every run uses the model's scene generator with noise of 3,000 LSB (standard deviation of each
part) and the default noise window (bins 448 to 511). The coefficient gain is the mean power gain
of the 2x2 rotation over all 512 bins, 0 dB at identity. The coherent sum of a target is
``a_x |z_x| + a_y |z_y|``, with z taken from the coefficients that combined that chirp, which is
the output that an exact phase turn would give. A loss is the combined output against it.

Results
-------

=====================================  ===========================  ==========  =======
case                                   figure                       bound       result
=====================================  ===========================  ==========  =======
gain, mu 0, 300 chirps                 0.684 dB from settled        1 dB        PASS
gain, mu 4, 40 chirps                  0.691 dB from settled        1 dB        PASS
26 angle targets, chirps 20-29         worst mean loss 0.577 dB     0.7 dB      PASS
+45 and -45 degrees in one chirp       mean loss 0.309, 0.260 dB    0.7 dB      PASS
one target, chirps 30-59               output TNR -0.09 dB against  not below   FAIL
                                       the input                    the input
=====================================  ===========================  ==========  =======

Lines from the run::

  settled gain (mu 0, s 2, mean of chirps 280-299): -0.691 dB
  mu 4, s 2, 40 chirps: gain -0.000 to -0.016 dB, largest deviation 0.691 dB (bound 1.0 dB) PASS
  worst single chirp 2.442 dB
  worst mean loss 0.577 dB (bound 0.7 dB) PASS
  +45 at bin 100: 9.40 dB over the output noise, worst chirp 1.297 dB, mean loss 0.309 dB (bound 0.7 dB) PASS
  -45 at bin 300: 9.86 dB over the output noise, worst chirp 1.335 dB, mean loss 0.260 dB (bound 0.7 dB) PASS
  input 10.54 dB (x and y together), matched combining would give 13.55 dB
  output 10.45 dB, change -0.09 dB (bound: not below the input) FAIL
  output noise is 2.12 dB above the sum of the two weighted rows' noise

Coefficient gain
----------------

At mu 4 the gain moves only 0.016 dB in 40 chirps, because one update a bin and chirp at these
levels is a few LSB. We therefore took the settled value from a run at mu 0, which reaches
-0.69 dB after about 300 chirps (for noise alone the sign-data update settles at g^2 = 5/6, or
-0.79 dB). Both runs stay within 1 dB of it, so the per-bin radius keeps the gain from decaying.
Note that at the default step the rotation hardly adapts within the 30 to 60 chirps of the other
cases, so their results come mostly from the weights and the quadrant.

Angles and opposite polarizations
---------------------------------

The bound is applied to each target's loss averaged in power over chirps 20 to 29. Single chirps
lose more, up to 2.44 dB. The cause is the phase product rho = z_x conj(csgn(z_y)), whose
reference csgn(z_y) is off from z_y by up to 45 degrees. When z_y lies near an axis, noise can
push rho past the quadrant boundary, and that chirp is combined 90 degrees off. A scratch run of
a modified model with the exact product z_x conj(z_y) gave a worst single chirp of 0.685 dB and
a worst mean of 0.204 dB. That change needs four more products a bin, so it is reported here
and not made in the model.

Target to noise
---------------

No document gives a bound for this figure, so we set it before the run as "not below the input
ratio", with both ratios taken as target bin power over mean noise bin power. The output comes
out 0.09 dB below the input, against 13.55 dB for matched combining. The loss is not in the
rotation or the weights. The quadrant is chosen per bin from that bin's own data, so in noise
bins it also turns z_y into phase with z_x, and the output noise rises 2.12 dB above the
incoherent sum of the two weighted rows. The same scratch run with the exact product gave
-0.09 dB as well, and ``python3 model/review_cases.py 0 2`` (mu 0) gave -0.05 dB, so other ADAPT
defaults would not help. A quadrant taken from rho summed over neighbouring bins or over chirps
would avoid the noise alignment, but that changes the architecture and was not tried.

Not checked
-----------

The runs use one seed per case, so the figures carry some spread (a few tenths of a dB for the
single-chirp losses). Elliptical polarization states are covered only by the target-to-noise and
gain scenes. Dropped chirps are not part of these runs.
