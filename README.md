# Fallow-CAE

Fallow-CAE is the completion aggregation engine of an NVMe-oF target NIC. It
takes one 72-bit completion per cycle from the flash back-end and one from the
network pipeline, reorders them per queue in a 32-deep window, and posts them
to the host's 128 completion queues as 64-byte writes on one 512-bit
interface, with coalesced interrupts behind them. It is built in ASAP7 at
1.0 GHz as a hardened slice (`cae_slice`, seven SRAMs), placed four times
around a spine (`cae_top`). Release 1.2 is a derivative with a 64-deep
window, eleven SRAMs a slice; a window-16 derivative (release 1.3, two tag
SRAMs and five SRAMs a slice) is in progress.

## Every configuration signed off

Figures in this section are from the runs of commits dd16c76 and 700ba28
(run record Mended RTL, runs/mended-rtl.rst). Both levels of all four
configurations are signed off on the RTL of this commit, with every own
check (`RECORD=1 THREADS=8 make signoff`, emptied build folders, empty
`HOME`):

| Configuration | Commit | Sign-off, both levels | Own checks |
| --- | --- | --- | --- |
| default (release 1.0's) | 700ba28 | SIGNOFF PASS | all passed |
| `GRADE=1100mhz` | dd16c76 | SIGNOFF PASS | all passed |
| `WINDOW_DEPTH=64` | dd16c76 | SIGNOFF PASS | all passed |
| `WINDOW_DEPTH=16` | dd16c76 | SIGNOFF PASS | all passed |

| Figure | default | grade (909 ps) | window 64 | window 16 |
| --- | --- | --- | --- | --- |
| Slice setup, hold (SS, FF) | +34.0, +5.8 ps | +31.3, +9.1 ps | +47.2, +9.4 ps | +28.4, +9.3 ps |
| Top setup, hold (slices as views) | +29.5, +6.8 ps | +24.7, +2.3 ps | +32.3, +4.4 ps | +42.4, +7.3 ps |
| Flat timing, setup and hold | +26.2, +9.0 ps | +12.1, +1.0 ps | +27.5, +3.8 ps | +27.1, +8.0 ps |
| Clock insertion, skew (SS), taps | 478.7, 58.0, 8.3 ps | 453.3, 35.0, 11.6 ps | 479.6, 46.7, 1.9 ps | 412.3, 35.5, 1.4 ps |
| Idle against full-load power | 2.79% | 3.64% | 3.87% | 3.35% |
| Static IR, slice and top (estimates) | 0.291%, 2.167% | 0.319%, 2.390% | 0.369%, 1.476% | 0.291%, 1.247% |
| Power at TT, top (an estimate) | 187.0 mW | 206.4 mW | 312.0 mW | 124.8 mW |
| Coverage top, lines and branches | 100%, 99.2% | 100%, 99.2% | 100%, 99.2% | 100%, 99.3% |
| Mutants, slice and top (all of 30) | 28, 28 | 28, 28 | 27, 28 | 28, 28 |
| Rate, latency | 2000, 32000 per kcycle; 13 | the same | the same | the same |

The limits are those of the release sections below (window 16: section
Release 1.3 in progress). The layouts of the grade and both derivatives
built at 700ba28 and 7dbb81c equal those of the runs of dd16c76 (netlists,
DEF, SPEF and GDS), and commits after 700ba28 change no RTL, constraint or
flow file. The steps after routing are flow stages that every build runs; no ECO
script or patch stands outside the flow.

Under the release bars, `RELEASE=1 make release` at 700ba28 gave SIGNOFF
PASS at both levels of the grade and of window 64, with their hand-off views
read back (checksums in the run record, section Checksums). The default
configuration's hand-off views and checksums were built and read back on its
signed-off layout. The tags v1.0, v1.0.1, v1.1 and v1.2 hold earlier RTL,
and the checksums in the release sections below are those of the tagged
commits.

Open:

- The default configuration and window 16 have had no run under the release
  bars, and no release of this RTL is tagged.
- The grade's flat hold (+1.0 ps) and its top's hold at sign-off (+2.3 ps),
  and window 64's (+3.8 ps and +4.4 ps), are met with less margin than
  their releases had; no margin beyond the flow's was added.
- Slice mutant survivors 5 and 14 and control survivor 105 (6, 9, 14 and
  106 at 64; 5, 14 and 106 at 16), top survivors 12, 20 and 93 (13, 20, 94
  and 95 at 16) stand as analysed in doc/verification.rst.

## Release 1.3 in progress: the window-16 derivative

![Routed top of the window-16 derivative, outline A](runs/img/cae_top_window16_route.png)

`make WINDOW_DEPTH=16 ...` builds a derivative with a reorder window of 16:
two tag banks (bank = identifier mod 2), five SRAMs a slice and 20 in all,
at 1.0 GHz, in `build/cae_slice_window16` and `build/cae_top_window16`
against `signoff/cae_slice_window16.toml` and `signoff/cae_top_window16.toml`.
The ring writer reads a write of three or four entries of a coalescing queue
over two cycles, with a hold register, the head advancing only at the last
read, a single slip of the second read for coalescing-off traffic and a kept
credit for coalescing-off writes, and gives coalescing-off writes their
entries beyond the second from a bypass of the six latest coalescing-off tag
writes (specification, Window-16 derivative). Outline A (release 1.0's
slice width, a shorter slice) was taken over outline B at both levels
(runs/window16-outline.rst, runs/window16-top.rst).

The first full pass (runs/window16-first-pass.rst, RTL of c05d446) failed
only the record rows that a first pass cannot have.
`RECORD=1 WINDOW_DEPTH=16 THREADS=8 make signoff` on an emptied build of
dd16c76 gave **SIGNOFF PASS for `cae_slice_window16` and `cae_top_window16`**,
and every own check passed (runs/mended-rtl.rst). The pending list is empty. The derivative is not
released: its outline goals, hand-off views and release run follow.

| Target | Limit | Measured (run of dd16c76) |
| --- | --- | --- |
| Slice setup and hold | >= 0 | +28.4 ps (SS), +9.3 ps (FF) |
| Top setup and hold | >= 0 | +42.4 ps (SS), +7.3 ps (FF) |
| Flat timing, every class and mode | >= 0 | +27.1 ps setup, +8.0 ps hold |
| Clock insertion, skew, taps | 595, 100, 20 ps | 412.3, 35.5, 1.4 ps |
| Idle against full-load power | at most 15% | 3.35% |
| Static IR, slice and top (estimates) | 0.5% and 2.5% | 0.291% and 1.247% |
| Power, workload at TT (an estimate) | | 124.8 mW, 30.3 mW a slice |
| Hold buffers, SLVT | 10% of area, 32% of cells | 2.03% and 3.31%, 3.01% and 6.78% |
| Slice utilization | 52% | 53.93% placed |
| Die, slice and top | (goals not yet in the limits) | 66.528 x 166.320 um, 177.552 x 341.280 um |
| Cells | plan about 22,500 a slice | 24,809 synthesized |
| Rate (load spread evenly over the four slices, queue mod 4, as in the workload) and latency | 2000, 32000 per kcycle, 13 cycles | 2000, 32000, 13 |
| Coverage, mutants (slice, top) | 90%; 26 of 30, 14 of 20 | 100%/100%, 100%/99.3%; 28 and 19, 28 and 18 |
| Deadline to interrupt at 16 | 22,317 cycles (specification, Deadline bound at 16) | directed load 675 cycles against 2,333 |
| Timer wait, wait for a second read | 18 and 2 cycles | 17 and 2 longest in the probe runs |

Closed at 16: the depth through every tool, the specification's window-16
section with its latency, rate and deadline derivations, the interface and
integration notes at 16, review rows S1 to S12, the cycle model at 16 and
the timer-wait model at 16, the RTL at 16, the bench at 16 with the directed
phases S1 to S8 and the model's cases, both outlines tried and A taken, the
top's H-tree, balance, repeaters, straps, bump sites and IR, SIGNOFF PASS
at both levels with every own check, and CI's lock, design and bench checks
of both window-16 configurations.

Open at 16:

- The outline goals, the hand-off views and the release run are not done.
- The slice's hold of +9.3 ps and the flat hold of +8.0 ps are under the
  10 ps that the slice keeps for the top.
- The model's latency run at 16 (`pipeline16_latency`) gives no answer
  within five minutes since the kept credit as built; its 12-cycle result
  stands only at the span of 3 around the head (doc/model_checking.rst).
- The bypass misses an entry that arrived out of order more than six
  coalescing-off tag writes earlier; such a write stops short and the rest
  of the run goes in the next write, which the interface at 16 excludes
  from the 13-cycle bound.
- Top mutant survivors 13, 20, 94 and 95: 95 only holds the kept credit
  longer and changes no posted entry; the others are release 1.0's.
- The ring writer's pick path from the lane heads through the slip had
  about 9 ps of margin in synthesis's estimate.

## Release 1.2: the window-64 derivative

![Routed top of the window-64 derivative: four wide slices around the spine](runs/img/cae_top_window64_route.png)

**Release 1.2 is commit aa860fa** (tag `v1.2`): a derivative of release 1.0
with a reorder window of 64 (`WINDOW_DEPTH=64`), eight tag SRAMs and eleven
SRAMs a slice, 44 in all, at 1.0 GHz. `make WINDOW_DEPTH=64 ...` builds it in
`build/cae_slice_window64` and `build/cae_top_window64` against
`signoff/cae_slice_window64.toml` and `signoff/cae_top_window64.toml`; the
define `CAE_WINDOW_DEPTH` carries the depth to synthesis, the simulator, the
equivalence reference and both sign-off configurations. The slice is the
wide slice: release 1.0's height, release 1.0's column of seven SRAMs on the
outer edge, and the other four tags in two back-to-back pairs at the ends,
across end channels sized from their nets (runs/window64-outline.rst). It is
103.248 x 211.680 um, and the top 250.992 x 432.000 um with release 1.0's
spine, H-tree positions, pins and pin order. The spine's long buses carry a
repeater plan (runs/window64-repeaters.rst), and closure went class by class
with no ECO (runs/window64-closure.rst).

`WINDOW_DEPTH=64 make release` on a clean clone of aa860fa with an empty
home folder gave **SIGNOFF PASS for both derivative configurations under the
release bars**, passed every own check, built the derivative's hand-off
views, passed their read-back and wrote the derivative's checksums
(runs/release.rst, Release 1.2), in 78 minutes on eight threads. Rebuilds
of the default configuration and of `GRADE=1100mhz` at a036ab3 gave all twelve
checksums of release 1.0 and of release 1.1. Power and IR drop rest on the
typical-only SRAM models and are estimates.

### Release 1.2 targets and results

All figures are from the release run of commit aa860fa (runs/release.rst,
Release 1.2). Slack is at SS (setup) or FF (hold) with the 5% derate and
30 ps (setup) or 8 ps (hold) of uncertainty. Figures in cycles hold with
`post_ready` and `irq_ready` high.

| Target | Limit | Measured | Check |
| --- | --- | --- | --- |
| Clock | 1.000 ns | 1.000 ns | both sign-offs |
| Slice setup and hold slack | >= 0 | +32.1 ps (SS), +10.7 ps (FF) | slice sign-off |
| Top setup and hold slack (slices as views) | >= 0 | +37.4 ps (SS), +10.2 ps (FF) | top sign-off |
| Flat timing, both levels, every path class and mode | >= 0 | +26.1 ps setup (register to register, func, SS), +10.8 ps hold (FF) | `make flat-timing WINDOW_DEPTH=64` |
| Clock insertion, every register of both levels | at most 595 ps | 469.8 ps (SS) | `make clock-report WINDOW_DEPTH=64` |
| Clock skew, every register of both levels | at most 100 ps | 41.8 ps (SS), 32.4 ps (FF) | `make clock-report WINDOW_DEPTH=64` |
| Tap arrivals | within 20 ps | 1.4 ps (SS), 1.1 ps (FF) | `make clock-report WINDOW_DEPTH=64` |
| H-tree branch wires | equal | 122.480 to 122.496 um | `make clock-report WINDOW_DEPTH=64` (tap report) |
| Idle against full-load standard-cell power | at most 15% | 3.82% (1.540 against 40.347 mW, TT) | `make idle-power WINDOW_DEPTH=64` |
| Static IR drop, slice and top (estimates) | at most 0.5% and 2.5% | 0.369% and 1.474% | both sign-offs |
| Power, workload at TT (an estimate) | | 311.3 mW, 76.98 mW a slice | both sign-offs |
| Hold-buffer area | at most 10% of the cell area | slice 1.53%, top 2.68% | `make cell-mix WINDOW_DEPTH=64` |
| SLVT cells | at most 32% | slice 18.54%, top 4.61% | `make cell-mix WINDOW_DEPTH=64` |
| Slice utilization | 52% | 52.01% at the floorplan, 53.68% placed | `make floorplan-check WINDOW_DEPTH=64` |
| Channel between the slices of a side | at most 12 um | 4.30 um | `make floorplan-check WINDOW_DEPTH=64` |
| Outline, slice and top | at most 21,950 and 112,350 um2 | 21,855.5 and 108,428.5 um2 | both sign-offs (goals) |
| Router markers, DRC, LVS | none | 0, 0, clean on both levels | both sign-offs |
| Cells | plan about 32,000 a slice and 13,000 in the spine | 32,735 and 13,100 synthesized | both sign-offs |
| SRAMs | 44 | 44, 11 a slice | |
| Completions accepted, entry bytes posted, load spread evenly over the four slices (queue mod 4), as in the workload | 2000 and 32000 per kcycle | 2000 and 32000 | bench run `workload` at 64 |
| Coalescing-off latency | at most 13 cycles | 13 | bench run `latency` at 64 |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 100% and 99.2% | both sign-offs |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | slice 26 and 19, top 28 and 19 | both sign-offs |
| Deadline to interrupt at 64 | 25,843 cycles | asserted in every bench run; directed load 2,287 against its bound of 3,655 | bench |
| Wait of a timer operation | 18 cycles | 18 (once) longest in the probe runs at 64 | `make bench-probes WINDOW_DEPTH=64` |
| Placed and routed slice against the RTL at 64 | equivalent | equivalent, both | `make equivalence-slice equivalence-slice-routed WINDOW_DEPTH=64` |
| Hand-off read-back, view against netlist | within 10 ps | 5.1 ps at most (top, `fl_valid`, SS) | `make handoff WINDOW_DEPTH=64` |
| Release 1.0 and 1.1 checksums | equal | 12 of 12 each | `make digests` on rebuilds |

Closed in release 1.2: the depth through every tool, the RTL at 64 with the
depth-32 netlists bit-equal, the bench at 32 and 64 with its depth check,
the wide slice (arrangement 1 of 3, taken at the first try) and its
floorplan check, the top's outline, H-tree, grid, bump sites, clock balance
and repeater plan, the closure classes of the first pass (slew at the fold
and on the posting bus, the input buffer of `fl_valid`, the slice's 10 ps of
hold, the top's setup), the outline goals at 52%, the specification,
integration, budget and hand-off notes and design review rows D1 to D9 and
W1 to W9, the derivative's hand-off views and checksums, and make with an
absolute `BUILD` without a trailing slash.

Open in release 1.2 (none is a sign-off item, and the pending list is empty):

- Depth 16 was not implemented in release 1.2; it is the window-16
  derivative of release 1.3 (above).
- The slice's own constraints load each output with 10 fF, less than the
  top's repeaters and repair buffers; the port buffers now stand beside their
  pins, which removed the slew misses this caused, not the mismatch.
- The repeater plan cannot hold its nets to M4 to M7, since the router has
  no layer range for single nets and chooses their layers itself.
- The end channels' tags are clocked from buffers outside the end bands,
  and no lever of their class (registers at the channel mouth, SLVT, sizing)
  was applied beyond the flow's repair; no write register was made.
- Mutant survivors at 64 are those of the first pass (slice 6, 9, 14, 26 and
  107; top 12, 20 and 93), analysed in `doc/verification.rst`; no new one.
- Arrangements 2 and 3 of the outline search were not run, since the first
  was taken.
- CI runs the derivative's lock, design and bench checks only, not its
  layout.
- The open items of releases 1.1 and 1.0.1 below hold for the derivative
  too.

## Release 1.1: the 1.1 GHz speed grade

![Routed top of the 1.1 GHz grade](runs/img/cae_top_1100mhz_route.png)

**Release 1.1 is commit 8343d38** (tag `v1.1`): the 1.1 GHz speed grade
(`clk` at 909 ps at SS, hold at FF) of the same RTL, floorplan, outline and
pin order. `make GRADE=1100mhz ...` builds it in `build/cae_slice_1100mhz`
and `build/cae_top_1100mhz` against `signoff/cae_slice_1100mhz.toml` and
`signoff/cae_top_1100mhz.toml`; without `GRADE` make builds release 1.0
exactly. `GRADE=1100mhz make release` on a clean clone of 8343d38 gave
**SIGNOFF PASS for both grade configurations under the release bars**,
passed every own check at 909 ps, built the grade's hand-off views, passed
their read-back and wrote the grade's checksums (runs/release.rst, Release
1.1, final run), in 49 minutes on twelve threads. The first release run, of
c41a753, had stopped in the read-back: the slice view's hold requirement at
`cpl_nw_valid` was 22.5 ps from the netlist's. The cause lay between two
timers, not in the view: the layout tool's timer, which writes the views,
models multiple-input switching at a gate with two inputs on one net, and
the open timer that read the netlist does not. The read-back now compares
views with netlists in the timer that wrote them, within the same 10 ps
(view and netlist within 1.2 ps), and lists the open timer's slacks beside
(runs/handoff.rst, Read-back in the views' own timer). The grade closes
with SLVT on critical paths only, the slice port budgets re-derived for
909 ps (doc/budgets.rst), the clock tree's skew bounded to 15 ps, and a
setup ECO on the routed top (runs/grade-place.rst). A rebuild of the
default configuration at 8343d38 gave netlists, DEF, SPEF and GDS equal to
release 1.0's and passed its hand-off. Power and IR drop rest on the
typical-only SRAM models and are estimates. Commits after e713ef8 add the
window-64 derivative (release 1.2, above); rebuilds of release 1.0 and of
the grade at a036ab3 gave every checksum of their releases.

### Release 1.1 targets and results

All figures are from the release run of commit 8343d38 (runs/release.rst,
Release 1.1, final run), equal to those of the first run of c41a753. Slack is at SS (setup) or FF (hold) with the 5% derate and
30 ps (setup) or 8 ps (hold) of uncertainty. Figures in cycles hold with
`post_ready` and `irq_ready` high, as the testbench counts them.

| Target | Limit | Measured | Check |
| --- | --- | --- | --- |
| Clock | 0.909 ns | 0.909 ns | both sign-offs |
| Slice setup and hold slack | >= 0 | +30.1 ps (SS), +9.0 ps (FF) | slice sign-off |
| Top setup and hold slack (slices as views) | >= 0 | +7.3 ps (SS), +5.6 ps (FF) | top sign-off |
| Flat timing, both levels, every path class and mode | >= 0 | +12.8 ps setup (register to clock gate, func, SS), +6.4 ps hold (func, FF) | `make flat-timing GRADE=1100mhz` |
| Clock insertion, every register of both levels | at most 595 ps | 458.5 ps (SS) | `make clock-report GRADE=1100mhz` |
| Clock skew, every register of both levels | at most 100 ps | 31.3 ps (SS), 31.9 ps (FF) | `make clock-report GRADE=1100mhz` |
| Tap arrivals | within 20 ps | 10.1 ps (SS), 7.1 ps (FF) | `make clock-report GRADE=1100mhz` |
| Idle against full-load standard-cell power, workload at 909 ps | at most 15% | 3.46% (1.391 against 40.258 mW, TT) | `make idle-power GRADE=1100mhz` |
| Static IR drop, slice (an estimate) | at most 0.36% | 0.319% | slice sign-off |
| Static IR drop, top (an estimate) | at most 2.64% | 2.387% | top sign-off |
| Hold-buffer area | at most 10% of the cell area | slice 2.75%, top 1.58% | `make cell-mix GRADE=1100mhz` |
| SLVT cells | at most 32% | slice 4.77%, top 11.77% | `make cell-mix GRADE=1100mhz` |
| Slice utilization | 52% | 54.00% placed (release 1.0: 53.87%) | `make floorplan-check GRADE=1100mhz` |
| Outline, slice and top | at most 14,100 and 76,800 um2 | 14,082.6 and 76,702.5 um2 | both sign-offs (goals) |
| Completions accepted, entry bytes posted, load spread evenly over the four slices (queue mod 4), as in the workload | 2000 and 32000 per kcycle | 2000 and 32000 | bench run `workload` at 909 ps |
| Coalescing-off latency | at most 13 cycles | 13 | bench run `latency` |
| Deadline to interrupt | 15,091 cycles; about 16,600 clock cycles (15.1 us) with the host link at 10 writes in 11 cycles | asserted in every bench run | bench, specification (1.1 GHz speed grade) |
| Wait of a timer operation | 18 cycles | 17 longest in the probe runs at 909 ps | `make bench-probes GRADE=1100mhz` |
| Release 1.0 checksums | equal | 12 of 12 equal | `make digests` on a rebuild of the default configuration |
| Hand-off read-back, view against netlist | within 10 ps | 1.2 ps at most (grade), 0.9 ps (release 1.0) | `make handoff GRADE=1100mhz`, `make handoff` |

![Routed top of release 1.0, H-tree only: trunk, root net, mirrored branches and taps](runs/img/cae_top_htree.png)

**Release 1.0.1 is commit 91eb185** (annotated tag `v1.0.1`). It changes
only documents and the testbench of release 1.0 (commit f43b545, tag `v1.0`):
the specification now derives the deadline bound in cycles alone from the
ring writer's two-write credit (15,091 cycles; specification, Deadline
bound), the interface and the integration notes state it, the testbench
asserts it and the timer operation's 18-cycle wait in every run, a directed
run builds the worst load of one forced run, and a Murphi model checks the
wait. The RTL (frozen at b66920f) and the layout are those of release 1.0:
`make release` on a clean clone of 91eb185 rebuilt both levels from the RTL
to GDS, gave **SIGNOFF PASS for `cae_slice` and for `cae_top` under the
sign-off command's release bars** (`signoff run --release`, nothing open),
passed every own check, built the hand-off views, and wrote checksums of the
final netlists, DEF, SPEF and GDS and of the hand-off netlists of both
levels that equal those of a rebuild of release 1.0 (runs/release.rst,
Release 1.0.1). It took 120 minutes on ten threads. Power and IR drop rest
on the typical-only SRAM models and are estimates. Rebuilds of the default
configuration of later commits, the last at 7288986, gave its checksums.

## Release 1.0.1 targets and results

All figures are from the release run of commit 91eb185 (runs/release.rst,
Release 1.0.1), which gave the same figures as that of release 1.0.
Slack is at SS (setup) or FF (hold) with the 5% derate and 30 ps (setup)
or 8 ps (hold) of uncertainty.

| Target | Limit | Measured | Check |
| --- | --- | --- | --- |
| Clock | 1.000 ns | 1.000 ns | both sign-offs |
| Slice setup and hold slack | >= 0 | +26.9 ps (SS), +9.5 ps (FF) | slice sign-off |
| Top setup and hold slack (slices as views) | >= 0 | +38.6 ps (SS), +9.2 ps (FF) | top sign-off |
| Flat timing, both levels, every path class and mode | >= 0 | +24.7 ps setup (output ports, func, SS), +35.2 ps register to register, +9.1 ps hold (FF) | `make flat-timing` |
| Clock insertion, every register of both levels | at most 595 ps | 438.1 ps (SS) | `make clock-report` |
| Clock skew, every register of both levels | at most 100 ps | 31.7 ps (SS), 24.8 ps (FF) | `make clock-report` |
| Tap arrivals | within 20 ps | 1.6 ps (SS), 1.2 ps (FF) | `make clock-report` |
| H-tree branch wires | equal | 122.480 to 122.496 um | `make clock-report` (tap report) |
| Idle against full-load standard-cell power | at most 15% | 3.00% (0.997 against 33.238 mW, TT) | `make idle-power` |
| Static IR drop, slice (an estimate) | at most 0.5% | 0.291% | slice sign-off |
| Static IR drop, top, bumps at 50 um (an estimate) | at most 2.5% | 2.17% | top sign-off |
| Power, workload at TT (an estimate) | | 186.4 mW, 183.1 mW in the slices | top sign-off |
| Hold-buffer area | at most 10% of the cell area | slice 2.47%, top 2.27% | `make cell-mix` |
| SLVT cells | at most 32% | 0% on both levels | `make cell-mix` |
| Slice utilization | 52% | 53.87% placed | `make floorplan-check` |
| Channel between the slices of a side | at most 12 um | 4.30 um | `make floorplan-check` |
| Outline, slice and top | at most 14,100 and 76,800 um2 | 14,082.6 and 76,702.5 um2 | both sign-offs (goals) |
| Router markers, DRC, LVS | none | 0, 0, clean on both levels | both sign-offs |
| Cells | plan 22,000 a slice and 13,000 in the spine | 25,062 and 13,095 synthesized | both sign-offs |
| SRAMs | 28 | 28, 7 a slice | |
| Completions accepted, entry bytes posted, load spread evenly over the four slices (queue mod 4), as in the workload | 2000 and 32000 per kcycle | 2000 and 32000 | bench run `workload` |
| Coalescing-off latency | at most 13 cycles | 13 | bench run `latency` |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 100% and 99.2% | both sign-offs |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | slice 28 and 19, top 28 and 18 | both sign-offs |
| Deadline to interrupt, cycles alone | 15,091 cycles (672 + 21 W for a lightly loaded slice) | asserted in every bench run; directed worst load of one forced run 1,207 against its bound of 2,247 | bench runs, `merge` (FIGURE) |
| Wait of a timer operation | 18 cycles | 17 longest (ring slice 0), 16 in the probe run | `make bench-probes`, `make model` |

The sign-off figures are also in `runs/signoff.csv`, whose rows the release
run's `record` check matched.

## Status

Closed:

- specification, interface, integration notes, slice budgets, the design
  review table and the hand-off notes (`doc/`)
- Murphi models of the message ordering and the slice pipeline (`model/`,
  `make model`, needs Debian's `rumur`), with each counterexample written out
  as a testbench case (`tests/cases/`)
- RTL of both levels at full size (`rtl/`), frozen, with the project's own
  SRAM models (`sim/`)
- the self-checking top-level testbench and reference model (`tb/`), which
  asserts the deadline bound in cycles alone (15,091) and in writes
  (672 + 21 W) in every run, and, in the probe build (`make bench-probes`),
  the 18-cycle wait of a timer operation; a directed phase of run `merge`
  builds the worst load of one forced run (1,207 cycles against 2,247)
- the derivation of the deadline bound from the ring writer's two-write
  credit (specification, Deadline bound), stated in the interface and the
  integration notes, and the design review rows E1 to E4
- the Murphi model of the timer operation's wait (`model/timer_wait.m`) and
  the aged timer priority in the pipeline model
- constraints of both levels in both modes (`constraints/`)
- synthesis, floorplan, power grid, scan, clock trees, routing and GDS of
  both levels (`flow/`, `Makefile`), with the top's scripted H-tree, whose
  four branch wires are laid as mirror images and held through routing
- the whole sign-off of both levels under the release bars (SIGNOFF PASS)
- the project's own checks (`doc/own_checks.rst`): four-state reset, scan
  shift through every chain, cell mix, floorplan and channels, flat timing
  of both levels judged in every path class, the clock report with the tap
  report, and idle power
- the hand-off views of both levels (`make handoff`, `doc/handoff.rst`)
- coverage of both levels in CI
- the 1.1 GHz speed grade (release 1.1): `GRADE=1100mhz` builds, constraints
  read the period from `constraints/grade.tcl`, slice budgets re-derived for
  909 ps (doc/budgets.rst, section for the grade), specification and
  integration sections for the grade, design review rows G1 to G7, the trial
  and closure record (runs/grade-place.rst), SIGNOFF PASS of both grade
  configurations under the release bars, every own check at 909 ps, the
  grade's hand-off views with their read-back and checksums, and release
  1.0's checksums unchanged
- the window-64 derivative (release 1.2, section above): the wide slice and
  its top, SIGNOFF PASS of both derivative configurations under the release
  bars with the outline goals, every own check at 64, the derivative's
  hand-off views with their read-back and checksums, and the checksums of
  releases 1.0 and 1.1 unchanged

Open in release 1.1 (none is a sign-off item, and the pending list is empty):

- The hand-off read-back compares views and netlists in the layout tool's
  timer only. The open timer reads the netlists too, in functional mode, and
  its slack at the compared ports is listed, not judged: up to 35.5 ps
  higher at the top's outputs, since it times a port delay's reference pin
  on the other clock side, and 22.0 ps higher at `cpl_nw_valid` in hold,
  since it does not model multiple-input switching.
- The default configuration's hand-off stopped from d78dc3d to 064aa75
  (a grade-only false path that the SDC reasons step expected), which the
  rebuild at d78dc3d showed and which went unread; it passes at 8343d38.

- The grade's margins are thin: flat setup +12.8 ps (register to clock gate)
  and hold +6.4 ps (FF). A clean rebuild of an earlier commit missed by
  66 ps where the working build had met, so small changes at the top can
  move the worst path by tens of ps (runs/grade-place.rst, Clean rebuild).
- The top closes with a setup ECO after routing that sizes and reroutes
  where threshold swaps are not enough. Its reroute raised the tap spread
  from about 2 ps to 10.1 ps (limit 20 ps) and the branch-wire spread to
  0.056 um (limit 0.1 um).
- The grade's functional SDC of the top cuts the setup of the hop from
  `scan_in` to the first scan flop of each chain, as the slice does for its
  `scan_in`; shift mode times it.
- Useful skew, upsizing on the head-pointer fanout, macro or pin moves and
  an RTL patch were not tried, since no path class needed them.
- `make flat-budgets` reports the outside delays and slacks of the slice
  port groups; it judges nothing.
- CI runs the grade's lock, design and bench checks only, not its layout.
- The open items of release 1.0.1 below hold for the grade too.

Open in release 1.0.1 (none is a sign-off item, and the pending list is empty):

- The deadline bounds hold while `post_ready` and `irq_ready` stay high and
  no register access reaches BASE, SIZE, VECTOR or COALESCE of the slice's
  queues; register accesses are not counted in the bound.
- The worst load of the 15,091-cycle bound (a force held behind a pending
  one, every other queue of the slice urgent, the merge full) is built by
  no run; the directed run builds the load of one forced run (bound 2,247).
- The per-entry deadline check counts from the latest tick that can pass the
  deadline with the largest TICK since reset, so it is loose where TICK
  changes during a run.
- The timer wait is asserted only in the probe build, which reaches into the
  timer scan; the sign-off command's bench runs the bench without it.
- The pipeline model checks the timer wait with a scaled threshold (K = 2,
  bound 4), and its coalescing runs keep the scan register off for time
  (doc/model_checking.rst).
- Mutant survivors: top 12 and 20 (a clock inverted into a clock gate or a
  register file) and slice 105 are neither proved nor killed
  (`make mutant-proofs` fails on them: not equivalent at rising edges for
  12 and 20, no answer after 18 minutes for 105). Slice 5 is proved
  equivalent; slice 14 and top 92 and 94 change only what the interface
  leaves free (`doc/verification.rst`).
- Power and IR drop rest on the typical-only SRAM models, which also drive
  read data to X in cycles without a read.
- The spine's tree is balanced at the clock tree stage against a placement
  estimate of the taps, which the laid branches now beat by about 6 ps;
  the flat clock report measures the result (spine 430.5 ps against the
  slices' 418.3 to 420.0 ps mean at SS).
- The top's DRC deck runs on the windows that the command draws (159 of
  792).

## RTL freeze

The RTL is frozen at commit b66920f (specification, RTL freeze). A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message
(`doc/specification.rst`, RTL freeze). The window-64 derivative changed the slice RTL
in commits 824c1ac to c14c7f9, each for a lint, synthesis or bench report at
64 named in its message, and each left the synthesized depth-32 netlists
bit-equal to release 1.0's. The window-16 derivative changed it in d0998ce,
dd0a7d4 and c05d446, each for a report named in its message. Commits e5d6159
(spine) and 1d4bf9b (window flops) change the RTL of every configuration,
each for a failing bench test named in its message.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs, in three lanes side by side, the sign-off command's lock, design,
bench and coverage checks on both levels and its mutants on the top, the
slice's flow through placement with the equivalence of the placed slice
netlist with the RTL and the floorplan check, and the early sign-off of the
placed slice and of the synthesized top, and the probe build of the bench
(`make bench-probes`), and the lock, design and bench checks of the 1.1 GHz
grade's top and of both window-64 and both window-16 configurations. It ends with one line of passed and failed steps, in about 10
minutes on 15 cores.

    make signoff

rebuilds both levels from the RTL to GDS and their views, runs the whole
sign-off of the slice and then, beside the own checks, of the top.

    make release

does the same with the sign-off command's release bars at both levels and
then builds the hand-off views and writes `build/digests.txt`, the checksums
of the final netlists, DEF, SPEF and GDS (time stamps zeroed) and of the
hand-off netlists of both levels (`make digests`). To rebuild only the hand-off from a built
tree:

    make handoff

which writes `build/handoff/cae_slice` and `build/handoff/cae_top` (GDS,
LEF, Liberty at SS, FF and TT, netlists with and without physical cells,
SPEF, SDC a mode, the tap and clock reports and the slice budgets) and reads
them back in fresh sessions (`doc/handoff.rst`).

A speed grade is selected with `GRADE`: `GRADE=1100mhz make release` (or
any target below with `GRADE=1100mhz`) builds and signs off the 1.1 GHz
grade in `build/cae_slice_1100mhz`, `build/cae_top_1100mhz`,
`build/own_1100mhz` and `build/handoff_1100mhz`, and writes
`build/digests_1100mhz.txt`.

The window-64 derivative is selected with `WINDOW_DEPTH=64` in the same way
(`WINDOW_DEPTH=64 make release`, or any target below), in
`build/cae_slice_window64`, `build/cae_top_window64`,
`build/own_window64` and `build/handoff_window64`, and writes
`build/digests_window64.txt`. Its own checks add the equivalence of the
placed and of the routed slice with the 64-deep RTL
(`equivalence-slice`, `equivalence-slice-routed`). Make refuses it
together with `GRADE`. `BUILD` may name another build folder, absolute or
relative, with or without a trailing slash.

Other targets: `place-slice`, `route-slice`, `gds-slice`, `views-slice`,
`place-top`, `route-top`, `gds-top`, `views-top`, `sdc-final`, `bench`,
`model`, `xcheck`, `scan-check`, `cell-mix`, `floorplan-check`,
`flat-timing`, `clock-report`, `idle-power`, `mutant-proofs`,
`bench-probes`, `equivalence-slice`, `equivalence-slice-routed`, `digests`,
`flat-budgets`, and the
pictures `picture-slice`, `picture-slice-route`, `picture-top`,
`picture-top-route`.

## Tools

The project needs the sign-off command `signoff`, which alone signs the
design off, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
OpenROAD, Yosys, Verilator and ImageMagick. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each one runs
are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, hand-off notes, design review, budgets, verification, model checking and own checks |
| `rtl/` | RTL: `slice/`, `spine/` and the wrappers in `lib/` |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | testbench and reference model |
| `model/` | Murphi models |
| `tests/cases/` | cases and benches written for the project's own checks, and the mutant patches |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and layout scripts by level |
| `scripts/` | the project's own checks, the hand-off steps, the bump sites, the CI steps and the full rebuild |
| `mk/` | make rules of the flat timing, clock report, idle-power, mutant-proof and hand-off targets |
| `signoff/` | sign-off configurations, locked limits and, while items are open, the pending list |
| `runs/` | run table, run records, sign-off figures (`signoff.csv`) and layout pictures |
| `tools/` | everything that names the EDA tools |
