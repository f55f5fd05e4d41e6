# Routed runs of the separate delay-write check

`make pnr` on a clean clone of 64d9b0a, which judges LINK_DELAY_SET on its
own instead of through the register file's write acceptance, with release
2.0's regions, seeds 1 to 4 side by side on a machine shared with other
runs. Seed 4 did not finish routing (below).

| Seed | Core | Worst core setup slack | Eigen | Worst core path | nextpnr |
|---|---|---|---|---|---|
| 1 | 94.68 MHz | 0.288 ns | 80.25 MHz | BAND_ENERGY status into the read word `ack_rdata`, 2.33 ns logic, 8.23 ns routing | 4,877 s |
| 2 | 90.56 MHz | -0.193 ns (fails) | 74.43 MHz | `cfg_iterations` through the window-minimum check into `write_refused`, 3.78 ns logic, 7.27 ns routing | 4,102 s |
| 3 | 105.91 MHz | 1.408 ns | 90.46 MHz | - | 3,901 s |
| 4 | not routed | - | - | router's queue still held 13,613 of 246,588 arcs after 13,594 s of routing, when the run was ended | ended at 13,594 s of routing |

```
ERROR: Max frequency for clock               '$glbnet$clk_core': 90.56 MHz (FAIL at 92.17 MHz)
Info: Max frequency for clock               '$glbnet$clk_core': 105.91 MHz (PASS at 92.17 MHz)
```

The delay write's registers no longer appear among the worst endpoints, and
seeds 1 to 3 routed in 65 to 81 minutes against 98 minutes and more at the
release. But the worst paths are now the register file's own: its read
word and its range checks, both present at release 2.0, each with 6 to 8
ns of routing. The register file has no floorplan region, and its 3,040
LUT4 spread over columns 5 to 106 and rows 2 to 47 on seed 2 (columns 7 to
77 at the release), across the front end and the solver. Seed 3 shows that
the design can keep 1.4 ns when those cells land close together.

Seed 4 placed with the highest wirelength of the four (HPWL 755,497 after
legalisation, against 729,142 to 751,246) and a placement estimate of
74.90 MHz core. Its router had 32,679 arcs left after 8,903 s and 13,613
after 13,594 s, and the run was ended there, so that seed has no report.
Like seeds 2 and 3 of the release, it shows the routing time as the
second limit beside the slack.

Next: 2906cf1, which feeds 64 tap map bits to the register file instead
of 1,280, and a region for the register file beside the SPI port.

![placement of seed 3](pnr-12-placement-seed3.png)
