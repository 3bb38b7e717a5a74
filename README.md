# paita-trn

Terrain-relative navigation and hazard engine of a lander guidance processor,
as one FPGA image for the LFE5U-85F-8BG381. Six LVDS lidar lanes fill a 128 by
128 elevation grid at 10 Hz. Every finished grid yields a hazard map and a
position fix, which the guidance processor reads over a quad-SPI target port.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, host and board interface, pins, clocks, design review, protocol models, hazard unit, verification |
| rtl/ | SystemVerilog of the image, one folder per unit group |
| constraints/ | LPF with pins, I/O standards and clocks |
| flow/ | lint, synthesis, packing, place and route, report and planted-bug scripts |
| model/ | bit-exact Python model of the chain and the scene generator |
| protocol/ | Murphi models of the SRAM ports, bank hand-off and grid read-modify-write |
| tb/ | top-level testbench (tb/top) and unit testbenches (tb/unit) |
| tests/ | pytest suites and scene descriptions (tests/cases) |
| runs/ | run records with the tools' figures |

## Test command

```
flow/ci.sh
```

It runs lint (Verilator and read_slang), the model and pin-plan tests, the
top-level testbench on short frames, the planted-bug check, and synthesis of
the whole design with packing for the device, the last two beside the others.
`.ci/run` installs pytest and calls it. It ends with a line of passed and
failed stages.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models and their seeded faults (needs the rumur package, about 11 minutes) |
| `make pnr` | place and route on the committed seed (flow/seed), with reports and a placement picture |
| `make seeds` | place and route on the committed seed and three others, side by side |
| `make accuracy` | 200-scene accuracy run of the model (about 40 minutes on three cores) |
| `make test-units` | every unit testbench |
| `make release` | all of the above from a clean checkout |

`build/` holds every output. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes. Python packages: NumPy
and pytest. Tools: yosys with read_slang, nextpnr-ecp5 0.11, ecppack,
Verilator 5.046, Icarus Verilog 13 and, for `make model`, rumur.

## Status

STATUS_TABLE

## Known issues

KNOWN_ISSUES
