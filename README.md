# ladyfish-gldpc

ladyfish-gldpc is a soft-decision generalized LDPC decoder engine. It decodes a
16,384-bit codeword whose bits each sit in two extended Hamming (128,120)
components, with up to four iterations of Chase decoding on eight identical
tiles fed from 17 SRAMs through a spine of rotators. Soft values arrive at 32
per cycle on valid/ready, hard decisions leave at 32 bits per cycle, and an
AHB-Lite register block sets the iteration count and the default extrinsic
magnitude. It is built on ASAP7 at 1.0625 GHz (941 ps) as two hardened
levels, gldpc_tile (eight instances) and gldpc_top.

![Placed top: eight tiles in two mirrored rows around the spine, SRAM columns at both ends](runs/gldpc_top_place.png)

**Status: not signed off.** The tile is routed with no router marker, and
its sign-off gives SIGNOFF OPEN with 23 checks passed, among them setup and
hold at every corner and mode, routing, DRC, LVS, IR drop, power, gate-level
simulation and equivalence; its figures are recorded in
[runs/signoff.csv](runs/signoff.csv). Open on the pending list: 2 clock
pins and 9 signal pins over their slew limits after a slew ECO that
reroutes only its edited nets, and its mutant score (run record "Tile, slew
ECO with a partial reroute").
The top is routed with no router marker and streamed out to GDS (record
"Top, detailed route to zero markers"). Its clock trunk's inner nodes now
stay off the end zones' SRAM columns, so global route met setup and hold
after repair (record "Top, trunk nodes kept off the SRAM columns"). On the
extracted routes it misses setup by 44.3 ps and hold by 25.3 ps, which await
a routing ECO. Its function checks pass in sign-off (lock, design, bench,
coverage, mutants); its layout and timing sign-off was running at commit
687bc9d.

## Targets and results

Figures come from the runs named in the last column, whose records in
[runs/](runs/runs.rst) name the commit each ran on. The tile's latest figures
come from the scripts of commit 3c2c735, and the top's from those of commit
687bc9d (commit a36d909 up to global route).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput at four iterations | one codeword per 672 cycles or fewer | 652 cycles | top bench, `+test=workload` |
| Tile cells | about 26,000 (TEST_PATTERNS 4 to 16) | 32,898 synthesized, 33,217 placed, 35,568 routed (TEST_PATTERNS = 16) | Tile, second pass to global route |
| Top's own cells | about 17,000 | 32,842 synthesized, 42,715 placed, 49,585 after its tree, 51,390 after global route | Top, first synthesis; Top, trunk nodes kept off the SRAM columns |
| Engine cells | about 225,000 | 308,451 placed (+37%), 336,048 routed (+49%), open | check_targets on the routed levels: top 51,416 + 8 x tile 35,579 |
| Setup at SS, 941 ps, 5% OCV, 28 ps | WNS no worse than -47 ps at placement | tile +86.3 ps, top +90.5 ps | Tile, second pass to global route; Top, SRAM stacks centered on the spine |
| Setup after routing, sign-off at SS | met | tile +2.6 ps after the slew ECO; top -44.3 ps at SS in sign-off's timing (TT +165.6 ps), no ECO yet | Tile, slew ECO with a partial reroute; Top, first sign-off runs on the routed top |
| Hold, sign-off at FF, 8 ps | met | tile +3.1 ps at FF, +8.7 TT, +16.2 SS; top -8.6 ps SS and -8.9 ps TT in sign-off's timing, -25.3 ps FF in the flow's and flat timing, at an SRAM's write data (+1.9 ps on the guides after repair) | Tile, slew ECO with a partial reroute; Top, first sign-off runs on the routed top |
| Flat timing across the levels, both netlists and each copy's SPEF | met, and close to the top's own timing | func setup -44.3 ps SS, hold -8.6 SS, -8.9 TT, -25.3 FF; boundary paths 3 to 43 ps worse flat than on the views | Top, first sign-off runs on the routed top |
| Port registers from their mean clock arrival | within 47.1 ps | tile 27.5 ps; top 27.6 ps slow, 21.0 ps fast after its tree | Tile, slew ECO with a partial reroute; Top, clock trunk against the global route |
| Clock pin slew at TT | at most 60 ps | tile 67.3 ps on 2 of 4,642 pins after the slew ECO (74.5 ps on 19 before) | Tile, slew ECO with a partial reroute |
| Signal slew | at most 320 ps | tile 9 pins over at SS, none at TT or FF, after the slew ECO (worst 380.9 ps; 82 pins before) | Tile, slew ECO with a partial reroute |
| SLVT share | at most 25% a level | tile 1.4% after the slew ECO; top 0.4% after global route | Tile, slew ECO with a partial reroute; Top, trunk nodes kept off the SRAM columns |
| Tile outline | 2.5:1, 62% | 136.944 x 54.810 um, 2.499:1, 63.0% placed | tile floorplan check |
| Tile pins | one long edge, M1 to M6 | south edge, M5; routing M2 to M6 | tile floorplan check |
| Bit-slice registers outside their columns | 0 | 0 of 2,688 | tile floorplan check |
| Top floorplan | mirrored rows, SRAMs at the ends, channels at most 10 um, input west, output east, AHB north | 849.474 x 220.320 um, 9.936 um channels, SRAM stacks centered on the spine, all 277 items pass | Top, SRAM stacks centered on the spine |
| Global route | no overflow | tile 0 edges; top 0 edges | Tile, second pass to global route; Top, trunk nodes kept off the SRAM columns |
| Detailed route, DRC | clean | tile 0 router markers, DRC clean; top 0 router markers | Tile, slew ECO with a partial reroute; Top, detailed route to zero markers |
| LVS | clean | tile clean (connectivity traced from the GDS; the kit has no LVS deck); top not routed | Tile, slew ECO with a partial reroute |
| Static IR drop | 3% a rail (tile 1.0%, top 2.0%) | tile 0.36% at 13.8 mW; top 1.94% VDD, 1.73% VSS from the bumps (sign-off's ir check passes) | Tile, slew ECO with a partial reroute; Top, first sign-off runs on the routed top |
| Scan | full scan, 4 chains a tile, 33 at the top | tile 4 chains of 1,160 and 1,161, shift simulation passes on the placed and the final netlist; top 33 chains of 45 to 1,433 flops, shift simulation passes on the final netlists of both levels | Tile, routing ECO; Top, first sign-off runs on the routed top |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 and 15/20; tile 24/30 (open, pending) and 15/20 | top sign-off function run of this commit's scripts; Tile, mutants after the result-register change |
| Coverage | 90% lines and branches | top 100% and 99.5%, tile 100% and 100% | same |

## What is closed and what is open

Closed: the specification, interface and bit-exact model with its vectors,
the RTL of both levels at full size, the self-checking testbench (nine runs at
the top, five at the tile), the gated-clock check around it, coverage, the
constraints of both modes, synthesis, scan insertion and stitching,
floorplan, power grid and placement of both levels within the timing target,
the tile's clock tree, global route and detailed route with no marker and
its sign-off record, and the top's designed clock tree and global route
without overflow. The CI test command (`make ci`, 11 steps)
passed on a fresh clone of commit 7405601 with HOME empty (`ci: 11 passed,
0 failed`, about 26 minutes, niced beside the top's detailed route).

Open:

* the tile's last violations: 2 clock pins (67.3 ps at TT) and 9 signal
  pins (380.9 ps at SS) over their slew limits. The first need a leaf driver
  of their own and the second a stronger driver for the net that a moved
  buffer left behind, each in another reroute of the edited nets (record
  "Tile, slew ECO with a partial reroute");
* the tile's mutants: 24 of 30 against 26, with four survivors argued
  equivalent and two caught only by the gated-clock checks, which the
  sign-off bench may not make (a pending row starting with 'tool:');
* the top's rebuild from its floorplan, whose database holds an older
  abstract of the tile than the final LEF (sign-off's macros check), then a
  routing ECO for its setup, hold and slew misses (setup -44.3 ps, hold
  -8.6 ps at SS, 134 slew pins), the rest of its layout sign-off in one whole
  run, the 77 registers that the RTL comparison does not prove, and flat
  timing, which shows the same misses (record "Top, first sign-off runs on
  the routed top"). The
  end zones' leaf trees still cross the SRAM columns and come 63 to 75 ps
  later on the guides than the tree estimates, which hold repair at global
  route covers with about 1,200 buffers;
* the engine's cell total (308,451 against about 225,000), which follows from
  TEST_PATTERNS = 16 and the top's inverters and repair buffers.

RTL freeze is declared at commit 5527642, the last RTL change (the tile's
result registers moved off their clock gate, for port timing). Any later RTL
change names the report, review or failing test that calls for it.

## Running it

Tools: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off and is needed by CI and by every check below.

| Command | What it does |
|---|---|
| `.ci/run` | CI: installs what it uses, then `make ci` |
| `make ci` | `scripts/run_ci.sh`: model test, tile unit test, reset-crossing check, sign-off function runs with mutants and coverage at both levels, the gated-clock check, the tile through placement with its floorplan and scan checks, the top's synthesis on views of the placed tile, and the early sign-off of both levels. Its last line is `ci: N passed, N failed`. |
| `make gldpc_tile-place` | the tile from RTL to placement (`NUM_CORES`, default 4) |
| `make gldpc_tile-gds`, `make gldpc_tile-views` | the tile to GDS through its routing ECO stage, and its LEF and Liberty views |
| `make gldpc_top-place`, `make gldpc_top-route` | the top to placement or detailed route, on the tile's views (`TILE_VIEWS` can name a copy, such as the one `make gldpc_top-tile-snapshot` takes) |
| `make gldpc_top-power-sources` | writes `signoff/gldpc_top.power.toml`, the bumps' feed points for the top's power and IR checks, from the power grid stage |
| `signoff run signoff/gldpc_tile.toml` | sign-off of the tile; then the same for the top |

`build/` holds everything that is built and is never committed.

## Documents

The [specification](doc/specification.rst), the [interface](doc/interface.rst),
the [implementation plan](doc/plan.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst).
