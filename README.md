# paita-trn

Terrain-relative navigation and hazard engine of a lander guidance processor,
as one FPGA image for the LFE5U-85F-8BG381. Six LVDS lidar lanes fill a 128 by
128 elevation grid at 10 Hz. Every finished grid yields a hazard map and a
position fix, which the guidance processor reads over a quad-SPI target port.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, host and board interface, pins, clocks, design review, protocol models, verification |
| rtl/ | SystemVerilog of the image, one folder per clock-domain group |
| constraints/ | LPF with pins, I/O standards and clocks |
| flow/ | synthesis, packing, place and route and report scripts |
| model/ | bit-exact Python model of the chain and the scene generator |
| protocol/ | Murphi models of the SRAM ports, bank hand-off and grid read-modify-write |
| tb/ | top-level testbench and unit testbenches |
| tests/ | pytest suites and scene descriptions (tests/cases) |
| runs/ | run records with the tools' figures |

## Test command

```
flow/ci.sh
```

It runs lint, the model and pin-plan tests, the top-level testbench on short
frames, synthesis of the whole design and packing for the device. `.ci/run`
installs pytest and calls it.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models (needs the rumur package) |
| `make pnr` | place and route on the committed seed, with reports and a placement picture |
| `make seeds` | place and route on the committed seed and three others, side by side |
| `make accuracy` | 200-scene accuracy run of the model |
| `make release` | every full-size run from a clean checkout |

`build/` holds every output. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes.

## Status

Figures and their runs are listed below with the commit they come from.

## Known issues

Every missed target, failing test and unbuilt part is listed here with its
reason.
