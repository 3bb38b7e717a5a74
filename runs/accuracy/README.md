# Position fix accuracy

The model must place at least 190 of 200 clean-terrain fixes within a quarter
cell of the true offset. A fix is counted as within when its Euclidean error,
the distance between (fix_x / 256, fix_y / 256) and the true DEM position of
grid cell (0, 0), is at most 0.25 cell. A scene without a fix is a miss.

The 200 scenes are listed with their seeds in `set.csv`, which was drawn from
a fixed master seed and committed (6823a81) before the run. Ground speeds
are spread evenly from hover (0 m/s) to 80 m/s, and headings and boresight
tilts (0 to 30 degrees) are drawn. Each scene is one full-rate frame of
16,000,000 ticks at 300 m (about 2.0 M accepted returns) from the scene
generator's raster scan, run from lane symbols to fix record by the chain
model, with all 193 vertical offsets searched from a window placed within 20
cells of the truth. The terrain has a regional slope, fractal relief,
craters and planted rocks, which the run raises into the DEM tile, so the
map and the lidar see the same surface.

```
PYTHONPATH=model python3 -m paita_model.accuracy --scenes 200 --jobs 5 --out runs/accuracy
```

Commit: 6823a81 (model and scene generator; the model files are unchanged
up to 2dfbff4). The run took 58.1 minutes with five worker processes on a
shared machine (3,487 s in the runner).

## Figures

Errors are in cells, from `summary.rst`.

| Scenes | Count | Within | Median | 95th percentile | Worst | Mean x | Mean y | SD x | SD y |
|---|---|---|---|---|---|---|---|---|---|
| all | 200 | 200 | 0.041 | 0.099 | 0.150 | +0.020 | +0.002 | 0.039 | 0.030 |
| below 40 m/s | 100 | 100 | 0.049 | 0.091 | 0.124 | +0.026 | +0.005 | 0.037 | 0.030 |
| 40 m/s and above | 100 | 100 | 0.037 | 0.108 | 0.150 | +0.015 | -0.000 | 0.040 | 0.030 |
| shadowed template | 6 | 6 | 0.078 | 0.108 | 0.108 | +0.074 | +0.013 | 0.018 | 0.035 |

The criterion is met with 200 of 200 and no miss. The 13 scenes below 5 m/s,
hover included, have a worst error of 0.098 cell. The worst scene (seed
158134, 54.7 m/s) is 0.150 cell off.

## Transform and sampling

The run fixes each scene twice more: from the same returns binned at their
exact positions, which removes the fixed-point return transform, and with
every valid cell set to the mean of the true surface over the cell.

| Grid formed from | Within | Median | 95th percentile | Worst |
|---|---|---|---|---|
| engine arithmetic (the run) | 200 | 0.041 | 0.099 | 0.150 |
| the same returns at exact positions | 200 | 0.041 | 0.097 | 0.156 |
| evenly filled cells | 200 | 0.035 | 0.067 | 0.154 |

The engine's fix minus the exact-position fix averages -0.001 cell in x and
+0.001 cell in y, so the transform's rounding adds no offset that the run can
see. The returns inside a template cell have a spread of 0.288 cell in each
axis against 0.289 for an evenly covered cell, which the raster scan gives.
The remaining mean of +0.020 cell in x is present to the same degree in the
exact-position fixes and is not from the transform. Its cause was not
investigated further.

## Earlier run

The run at commit 7300c60, with the beam-table record, a beam raster and the
truncating transform, placed 190 of 200 within a quarter cell (median 0.098,
worst 0.394, mean +0.055 in x and +0.033 in y). Its ten misses were all
along y, from returns bunched on thin strips of each cell by the beam
raster, and the truncations added about +0.03 cell. Both causes are gone in
the record with depth and tangents.
