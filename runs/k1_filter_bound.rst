=============================================================
K1: the filter model against a floating-point filter, sampled
=============================================================

K1 sampled the difference between the bit-exact filter model (``model/ekf.py``) and a
floating-point filter of the plan's equations, to set the limits of the plan's section
Kalman filter, Model. It read no layout and changed nothing in the design. The
section's earlier figures were the largest of 256 record sets with the principal point at
the image centre, 3.8e-7 rad and 2.2e-8 rad after twelve passes; 1,569 and 1,969 of
K1a's 262,144 sets exceed them. The limits now rest on large samples with a margin, and
are measured, not proved.

Conditions
----------

``model/ekf_bound.py`` draws, for each seed, a rotation of up to 3 mrad about each axis,
RCX and RCY within 50 px of 512 and 384, and twelve passes of records. Each record is a
right point spread over the 1,024 x 768 image, seen through the rotation that the
homography in use has not removed, with Gaussian noise of 0.1 px in v_r and each
coordinate rounded to 1/16 px. The settings are FOCAL 800, R = (0.3 px / 800)^2,
Q = (1e-5 rad)^2 and P0 = (0.5 degree)^2. The floating-point filter starts from theta = 0
and P = P0 and keeps its own state, with the model's theta_used in the innovation, or,
with ``--restart``, starts each pass from the model's state.

Runs
----

All four ran on 26 December 2026 on the 15-core machine, Python 3.11.7 and NumPy 2.4.6,
from working-tree copies of the script that 0885a81 commits. K1d ran the committed
script. K1a and K1b ran it with the quantile lines labelled ``theta`` and
``covariance`` in place of ``theta, largest of each set`` and ``covariance, largest of
each set``, and K1c before it printed the standard deviations and the axes; the sets
drawn and the figures computed are those of 0885a81.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Command
     - Workers
     - Time
   * - K1a
     - ``python3 model/ekf_bound.py --sets 262144 --jobs 8``
     - 8
     - 46 min
   * - K1b
     - ``python3 model/ekf_bound.py --sets 65536 --most 64 --jobs 7``
     - 7
     - 6 min
   * - K1c
     - ``python3 model/ekf_bound.py --sets 65536 --jobs 7 --restart``
     - 7
     - 14 min
   * - K1d
     - ``python3 model/ekf_bound.py --sets 65536 --most 64 --jobs 6 --restart --quiet``
     - 6
     - 7 min

The figures do not depend on the number of workers: each set draws from its own seed.

Results
-------

K1a, 262,144 sets with 64 to 256 records a pass, the floating-point filter on its own::

   theta: at most 1.31e-06 rad (set 12665, pass 1), after pass 12 at most 7.67e-08 rad (set 163950)
   covariance: at most 1.70e-03 of the largest diagonal term (set 255919, pass 1)
   theta: at most 2.65e-03 of the floating-point filter's standard deviation (set 113466, pass 1)
   theta: largest difference of a set about x, y, z in 11455, 212881, 37808 sets
   theta: quantiles 0.5 3.72e-08, 0.99 3.28e-07, 0.999 5.67e-07, 0.9999 8.80e-07
   theta after pass 12: quantiles 0.5 3.19e-09, 0.99 2.06e-08, 0.999 3.29e-08, 0.9999 4.65e-08
   covariance: quantiles 0.5 8.85e-05, 0.99 5.42e-04, 0.999 8.88e-04, 0.9999 1.28e-03

K1b, 65,536 sets with 64 records in every pass, the fewest that the conditions allow::

   theta: at most 1.60e-06 rad (set 20500, pass 1), after pass 12 at most 1.36e-07 rad (set 56312)
   covariance: at most 2.17e-03 of the largest diagonal term (set 40655, pass 1)
   theta: at most 2.77e-03 of the floating-point filter's standard deviation (set 32345, pass 1)
   theta: largest difference of a set about x, y, z in 1172, 55767, 8597 sets
   theta: quantiles 0.5 8.63e-08, 0.99 6.00e-07, 0.999 9.58e-07, 0.9999 1.33e-06
   theta after pass 12: quantiles 0.5 7.06e-09, 0.99 5.07e-08, 0.999 8.08e-08, 0.9999 1.09e-07
   covariance: quantiles 0.5 1.99e-04, 0.99 9.51e-04, 0.999 1.38e-03, 0.9999 1.84e-03

K1c and K1d, each floating-point pass from the model's state, first lines::

   K1c: theta: at most 1.31e-06 rad (set 12665, pass 1), after pass 12 at most 1.75e-09 rad (set 65172)
   K1c: covariance: at most 1.69e-03 of the largest diagonal term (set 17296, pass 1)
   K1d: theta: at most 1.60e-06 rad (set 20500, pass 1), after pass 12 at most 1.62e-09 rad (set 56899)
   K1d: covariance: at most 2.17e-03 of the largest diagonal term (set 40655, pass 1)

With ``--centre 0`` and seeds 1 to 256 the script gives the figures that the plan gave
before (3.75e-7 rad, 2.15e-8 rad after pass 12, 5.38e-4), from the same draws.

Reading
-------

* Fewer records give larger differences: K1b's largest exceed K1a's in every figure, and
  the six largest sets of K1a had 64 to 75 records in their first pass.
* The largest difference of theta and of P comes in the first pass after a commit, and
  K1c and K1d give the same largest figures as the runs on their own. From the model's
  state the twelfth pass differs by at most 1.75e-9 rad, so the difference after twelve
  passes is the first pass's carried on.
* The difference lies mostly on the angle about y (81% of K1a's sets), whose Jacobian
  term -u v is small. A probe of four of the largest sets (seeds 12665, 3898, 48171 and
  800, 67 to 75 records in the first pass) gave a floating-point standard deviation of
  4.6e-4 to 5.2e-4 rad for that angle after the first pass, and the difference on it was
  2.2e-3 to 2.6e-3 of that. The largest difference in standard deviations over K1a and
  K1b is 2.77e-3.
* The tail rises slowly: in K1b, 1 set in 1,000 exceeds 9.6e-7 rad, 1 in 10,000 exceeds
  1.33e-6 rad and the largest of 65,536 is 1.60e-6 rad. The largest of K1a's 262,144
  sets lies among its first 65,536.

The plan sets each limit at least 2.5 times the largest of K1a and K1b: 4e-6 rad for
theta in any pass, 4e-7 rad after twelve passes, and 6e-3 of the largest diagonal term
for P.

Not done
--------

* No bound is derived from the formats; a record set outside the samples may exceed the
  largest figure measured, and the limits rest on the margin.
* The samples use one focal length (800 px), one R, Q and P0, and the record
  distribution of the script: points uniform over the image, disparities up to 120 px.
  Other settings were not sampled.
* The model alone was sampled. That the RTL equals the model bit for bit rests on the
  bench's filter checks, not on this run.
