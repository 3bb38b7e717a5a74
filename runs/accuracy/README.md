# Position fix accuracy

The model must place at least 190 of 200 clean-terrain fixes within a quarter
cell of the true offset. A fix is counted as within when its Euclidean error,
the distance between (fix_x / 256, fix_y / 256) and the true DEM position of
grid cell (0, 0), is at most 0.25 cell. A scene without a fix is a miss.

Each scene is one full-rate frame of 16,000,000 ticks (about 2.35 M accepted
returns) from the scene generator, run from lane symbols to fix record by the
chain model. The terrain has a regional slope, fractal relief, craters and
planted rocks, of which at least two lie in the template. The generator's DEM
tile holds the terrain without the rocks, so the run raises every rock into
the tile before the chain reads it. The map and the lidar then see the same
surface, which is what a clean scene means here. The head is tilted by 0 to
30 degrees (drawn per scene), so rocks shadow some template cells. Those
cells are empty and are masked by the correlator as they would be in flight,
so the scenes stay in the count and are also reported on their own. The host
window is placed from a position estimate within 20 cells of the truth in
each axis, and all 193 vertical offsets are searched.

```
PYTHONPATH=model python3 -m paita_model.accuracy --scenes 200 --out runs/accuracy
```

Commit: 7300c60 (the run used the model files of this commit; geometry.py differed only in a range check that changes no result)

The command writes `results.csv` (one row per scene, seeds 1 to 200) and
`summary.rst`. It exits with status 1 when the criterion is missed. The run
took 38.9 minutes with three worker processes (6,551 s of CPU, 1.9 GB peak
per process).

## Figures

Errors are in cells.

| Scenes | Count | Within | Median | 95th percentile | Worst | Mean x | Mean y |
|---|---|---|---|---|---|---|---|
| all | 200 | 190 | 0.098 | 0.248 | 0.394 | +0.055 | +0.033 |
| with shadowed template cells | 25 | 23 | 0.124 | 0.295 | 0.326 | +0.080 | +0.001 |
| without | 175 | 167 | 0.095 | 0.246 | 0.394 | +0.051 | +0.038 |

The criterion is met with no margin, as 190 fixes are within and 190 are
needed. Every scene made a fix (reason 0) with no fix flag set. Empty
template cells occur in 25 scenes, 1 to 7 per scene. All of them but one (in
seed 131) have their centre hidden from the head by a rock at mid-frame, and
those 25 scenes form the shadowed row.

## Misses

| Seed | Error | x | y | Shadowed cells |
|---|---|---|---|---|
| 4 | 0.2886 | +0.0584 | +0.2826 | 0 |
| 45 | 0.2675 | +0.0928 | -0.2509 | 0 |
| 52 | 0.2905 | +0.0741 | +0.2809 | 0 |
| 62 | 0.3794 | +0.1046 | +0.3647 | 0 |
| 68 | 0.3196 | +0.0933 | +0.3057 | 2 |
| 106 | 0.3742 | +0.0579 | +0.3697 | 0 |
| 133 | 0.3935 | +0.0929 | +0.3824 | 0 |
| 148 | 0.3260 | +0.1219 | +0.3023 | 2 |
| 183 | 0.2999 | +0.0514 | +0.2954 | 0 |
| 188 | 0.2728 | -0.0076 | +0.2727 | 0 |

## Cause of the misses

Every miss is an error along y. The run fixes each scene twice more to
separate the causes: once from the same returns binned at their exact
positions, which removes the fixed-point return transform, and once with
every valid cell set to the mean of the true surface over the cell, which
removes the sampling pattern and the range noise.

| Grid formed from | Within | Median | 95th percentile | Worst |
|---|---|---|---|---|
| engine arithmetic (the run) | 190 | 0.098 | 0.248 | 0.394 |
| the same returns at exact positions | 191 | 0.082 | 0.235 | 0.373 |
| evenly filled cells | 200 | 0.033 | 0.058 | 0.097 |

With evenly filled cells every fix lies within 0.1 cell, so the masked score,
the search and the parabolic peak fit are not the cause, and neither is the
bilinear surface that the generator draws between DEM posts. The error comes
from where the returns land inside a cell. The generator's beam raster has
its rows 0.5 m apart along y, parallel to the grid rows, and the head drifts
0.5 m along y per frame while each column sweeps 16 cells along x. All
returns of a cell then lie on a strip a few hundredths of a cell wide, and
the position of the strip ramps across each 16-cell sweep. From the summary:

```
Inside a template cell the return positions have
a median spread (standard deviation) of 0.288 cell in x and 0.020 cell in y,
against 0.289 for an evenly covered cell.
```

A cell mean therefore samples the terrain up to half a cell from the cell
centre in y. Over the template these offsets cancel only as far as the
terrain texture is even, which leaves up to 0.38 cell.

The fixed-point transform adds a smaller, steady bias. The engine's fix minus
the exact-position fix averages +0.032 cell in x and +0.028 cell in y. The
return transform rounds each product down with an arithmetic shift, which
places a return about 1/64 m low in x and y on average, and the fix moves the
other way.

Neither cause is in the correlator or the peak fit, so nothing was changed
there. The raster belongs to the scene generator, and the shifts belong to
the specification's return transform. Both are listed as open below.

## Other runs

| Run | Options | Within | Median | Worst |
|---|---|---|---|---|
| recorded run | none | 190 | 0.098 | 0.394 |
| short frames, about 77,000 returns | `--frame-period 524288` | 190 | 0.103 | 0.360 |
| DEM without the rocks | `--unmapped-rocks` | 97 | 0.259 | 2.645 |
| analytic terrain | `--source analytic` | 200 | 0.036 | 0.185 |

Short frames of 2^19 ticks give the same count with 30 times fewer returns,
so the return count is not what limits the fix. With the generator's own
tile, which lacks the rocks, only 97 fixes are within, and even evenly filled
cells reach only 103. Rocks of 1.2 to 2 m in the template that the map does
not show move the masked minimum by up to 2.6 cells, so the run raises the
rocks into the tile.

The analytic source is kept as a check on the fix alone. Its terrain is a sum
of 192 sinusoids with craters and about 65 to 1,300 half-ellipsoid rocks, and
the DEM samples it at the sample centres, so no interpolation enters. Each
scene has 131,072 returns spread evenly over the grid with 5 cm range noise
along the ray. Returns hidden from the head by a rock (head 20 to 70 degrees
above the horizon) are dropped, and 89 of the 200 scenes have shadowed
template cells. Cells are binned and averaged by the grid model. Only the DEM
window of the tile is filled.

## Open

* The criterion has no margin. A scan pattern that spreads the returns over
  each cell (a raster pitch that is not a whole number of cells, or rows that
  are not parallel to the grid) should remove the main cause of the misses,
  as the filled-cell fixes suggest. The scene generator has not been changed
  and the run has not been repeated with such a pattern.
* Rounding the shifts of the return transform to nearest would remove the
  +0.03 cell bias. This is a change to the specification and has not been
  made.
* Rocks missing from the map are a map fault, not a clean scene, and are not
  part of the criterion. The correlator has no defence against them. Masking
  template cells that the hazard map flags would be one, and has not been
  tried.
* An empty template cell is counted as shadowed when a rock hides its centre
  from the head at mid-frame. A cell that a shadow empties without covering
  its centre at that moment is not counted. Terrain that shadows itself is
  not modelled in the analytic source.
* The hazard map has no accuracy target and is not assessed by this run.
