Accuracy run summary
====================

Written with results.csv by ``python3 -m paita_model.accuracy --scenes 200 --out runs/accuracy``.
Scenes come from paita_model.scene and their fixes from paita_model.chain, one frame each. The DEM has the planted rocks raised into it.

=====================  ======  =====  ======  ======  =======  ======  ======  ======
Scenes                 count   fixes  within  median  95th     worst   bias x  bias y
=====================  ======  =====  ======  ======  =======  ======  ======  ======
all                       200    200     190   0.098    0.248   0.394   0.055   0.033
shadowed template          25     25      23   0.124    0.295   0.326   0.080   0.001
no shadowed cell          175    175     167   0.095    0.246   0.394   0.051   0.038
=====================  ======  =====  ======  ======  =======  ======  ======  ======

Each scene is fixed twice more: from the same returns at their exact positions
(before the fixed-point transform), and with every valid cell set to the mean
of the true surface over the cell (even sampling, no noise).

=====================  ======  ======  =======  ======
Grid                   within  median  95th     worst
=====================  ======  ======  =======  ======
engine                    190   0.098    0.248   0.394
exact positions           191   0.082    0.235   0.373
filled cells              200   0.033    0.058   0.097
=====================  ======  ======  =======  ======

The engine's fix minus the exact-position fix averages +0.032 cell in x
and +0.028 cell in y. Inside a template cell the return positions have
a median spread (standard deviation) of 0.288 cell in x and 0.020 cell in y,
against 0.289 for an evenly covered cell.

Errors are in cells. A fix is within when its Euclidean error is at most 0.25 cell. The criterion needs 190 of 200, and 190 are within, so it is met.

Wall time 2331.3 s with 3 processes. Mean per scene: scene 18.88 s, model 12.22 s.

Misses:

* seed 4: error 0.2886 cell (+0.0584, +0.2826), reason 0, flags 0, 0 shadowed template cells
* seed 45: error 0.2675 cell (+0.0928, -0.2509), reason 0, flags 0, 0 shadowed template cells
* seed 52: error 0.2905 cell (+0.0741, +0.2809), reason 0, flags 0, 0 shadowed template cells
* seed 62: error 0.3794 cell (+0.1046, +0.3647), reason 0, flags 0, 0 shadowed template cells
* seed 68: error 0.3196 cell (+0.0933, +0.3057), reason 0, flags 0, 2 shadowed template cells
* seed 106: error 0.3742 cell (+0.0579, +0.3697), reason 0, flags 0, 0 shadowed template cells
* seed 133: error 0.3935 cell (+0.0929, +0.3824), reason 0, flags 0, 0 shadowed template cells
* seed 148: error 0.3260 cell (+0.1219, +0.3023), reason 0, flags 0, 2 shadowed template cells
* seed 183: error 0.2999 cell (+0.0514, +0.2954), reason 0, flags 0, 0 shadowed template cells
* seed 188: error 0.2728 cell (-0.0076, +0.2727), reason 0, flags 0, 0 shadowed template cells
