# Fallow-CAE

Fallow-CAE is the completion aggregation engine of an NVMe-oF target NIC. It
takes one 72-bit completion per cycle from the flash back-end and one from the
network pipeline, reorders them per queue in a 32-deep window, and posts them
to the host's 128 completion queues as 64-byte writes on one 512-bit
interface, with coalesced interrupts behind them. It is built in ASAP7 at
1.0 GHz as a hardened slice (`cae_slice`, seven SRAMs), placed four times
around a spine (`cae_top`).

![Placed top](runs/img/cae_top_place.png)

**The design is not signed off.** The slice is routed to GDS with its
hand-off views. Its last whole sign-off run passed every check but two
pending rows that no longer had a failure under them (mutants and record),
which are now removed; a clean rerun that gives SIGNOFF PASS has not been
made. The top is placed on the routed slice's views; its clock trees,
routing and sign-off have not been run.

## Targets and results

Slack is at SS (setup) or FF (hold) with the 5% derate and 30 ps (setup)
or 8 ps (hold) of uncertainty.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock | 1.000 ns | 1.000 ns | every run |
| Slice setup slack, routed, sign-off (func, SS) | >= 0 | +25.5 ps | runs/slice-floorplan.rst |
| Slice hold slack, routed, sign-off (func, FF) | >= 0 | +9.7 ps | runs/slice-floorplan.rst |
| Top setup slack after placement, ideal clocks | >= -50 ps at this stage | +50.2 ps | runs/top-place.rst (third run) |
| Slice cells, synthesized | plan 22,000, at most 44,000 | 25,069 | runs/slice-route.rst |
| Spine cells, synthesized | plan 13,000, at most 26,000 | 13,089 | runs/top-place.rst (third run) |
| SRAMs | 28 | 28, 7 per slice | runs/slice-place.rst |
| Slice utilization at the floorplan | 52% | 51.83% | runs/slice-floorplan.rst |
| Channel between the slices of a side | at most 12 um | 4.32 um | runs/top-place.rst |
| Slice clock insertion and skew (sign-off, SS) | a share of 595 ps; 100 ps | 195 ps; 26 ps | runs/slice-floorplan.rst |
| Hold buffers, routed slice | at most 10% of the cell area | 1.98% | `make cell-mix` |
| SLVT cells, both levels | at most 32% | 0% | `make cell-mix` |
| Slice static IR drop (TT, typical-only SRAM power, an estimate) | at most 0.5% | 0.291% VDD, 0.289% VSS | runs/slice-floorplan.rst |
| Slice routing violations and lvs | none | 0, clean | runs/slice-floorplan.rst |
| Completions accepted | 2000 per kcycle | 2000 | bench run `workload` |
| Entry bytes posted | 32000 per kcycle | 32000 | bench run `workload` |
| Coalescing-off latency | at most 13 cycles | 13 | bench run `latency` |
| Mutants caught, top (all modules; control) | 26 of 30; 14 of 20 | 29; 18 | CI mutants run |
| Mutants caught, slice's own draw (all; control) | 26 of 30; 14 of 20 | 27; 17 | doc/verification.rst |
| Top clock insertion, skew and tap spread; idle power; top IR drop, DRC and LVS; flat timing | see the specification | not measured yet | |

The figures come from the runs that the records name, on the RTL of commit
90be18a (the last RTL change) and the flow of commit ba41d13.

## Status

Closed:

- specification, interface, integration notes, slice budgets and the design
  review table (`doc/`)
- Murphi models of the message ordering and the slice pipeline (`model/`,
  `make model`, needs Debian's `rumur`), with each counterexample written out
  as a testbench case (`tests/cases/`)
- RTL of both levels at full size (`rtl/`), with the project's own SRAM
  models (`sim/`); the RTL is not frozen yet
- the self-checking top-level testbench and reference model (`tb/`): every
  run passes on the RTL
- constraints of both levels in both modes (`constraints/`)
- synthesis, floorplan, power grid, scan and placement of both levels, and
  clock tree, routing, GDS and timing views of the slice (`flow/`,
  `Makefile`), with a floorplan and scan check of the placed design
- the project's own four-state reset check, scan shift simulation and cell
  mix count (`doc/own_checks.rst`)

Open:

- a clean whole sign-off run of the slice (the pending list is empty)
- the top's H-tree, clock trees, routing, GDS and sign-off run, the flat
  timing of both levels, the clock, tap and idle-power checks, coverage in CI
  and the RTL freeze

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels
and its mutants on the top, the slice's flow through placement, the
equivalence of the placed slice netlist with the RTL, the floorplan check,
and the early sign-off of the placed slice and of the synthesized top. It
ends with one line of passed and failed steps, in about 30 minutes.

Other targets: `place-slice`, `route-slice`, `gds-slice`, `views-slice`,
`place-top`, `bench`, `model`, `xcheck`, `scan-check`, `cell-mix`,
`picture-slice`, `picture-top`.

## Tools

The project needs the sign-off command `signoff`, which alone signs the
design off, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys, Verilator and ImageMagick. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, budgets, verification, model checking and own checks |
| `rtl/` | RTL: `slice/`, `spine/` and the wrappers in `lib/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `tests/cases/` | cases and benches written for the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts by level |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations, locked limits and, while items are open, the pending list |
| `runs/` | run table, run records and layout pictures |
| `tools/` | everything that names the EDA tools |
