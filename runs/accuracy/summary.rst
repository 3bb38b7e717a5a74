Accuracy run summary
====================

Written with results.csv by ``python3 -m paita_model.accuracy --scenes 200 --jobs 5 --out runs/accuracy``.
Scenes come from paita_model.scene and their fixes from paita_model.chain, one frame each. The DEM has the planted rocks raised into it.

=====================  ======  =====  ======  ======  =======  ======  ======  ======  ======  ======
Scenes                 count   fixes  within  median  95th     worst   mean x  mean y  sd x    sd y
=====================  ======  =====  ======  ======  =======  ======  ======  ======  ======  ======
all                       200    200     200   0.041    0.099   0.150  +0.020  +0.002   0.039   0.030
shadowed template           6      6       6   0.078    0.108   0.108  +0.074  +0.013   0.018   0.035
no shadowed cell          194    194     194   0.041    0.094   0.150  +0.019  +0.002   0.038   0.030
below 40 m/s              100    100     100   0.049    0.091   0.124  +0.026  +0.005   0.037   0.030
40 m/s and above          100    100     100   0.037    0.108   0.150  +0.015  -0.000   0.040   0.030
=====================  ======  =====  ======  ======  =======  ======  ======  ======  ======  ======

Mean and sd are the mean and the standard deviation of the signed error in each
axis over the scenes with a fix.

Each scene is fixed twice more: from the same returns at their exact positions
(before the fixed-point transform), and with every valid cell set to the mean
of the true surface over the cell (even sampling, no noise).

=====================  ======  ======  =======  ======
Grid                   within  median  95th     worst
=====================  ======  ======  =======  ======
engine                    200   0.041    0.099   0.150
exact positions           200   0.041    0.097   0.156
filled cells              200   0.035    0.067   0.154
=====================  ======  ======  =======  ======

The engine's fix minus the exact-position fix averages -0.001 cell in x
and +0.001 cell in y. Inside a template cell the return positions have
a median spread (standard deviation) of 0.288 cell in x and 0.288 cell in y,
against 0.289 for an evenly covered cell.

Errors are in cells. A fix is within when its Euclidean error is at most 0.25 cell. The criterion needs 190 of 200, and 200 are within, so it is met.

Wall time 3487.2 s with 5 processes. Mean per scene: scene 39.51 s, model 39.24 s.

Misses:

none
