Detailed-route violations after the first passes, mapped over the floorplan
===========================================================================

Run ``route-map-1`` took the global-routed database of the clean rebuild of ``power-budget-1`` (release 1.0's
sources, 12 threads, the same database as ``full-5``'s main run up to that stage) and ran the flow's detailed route
alone as flow variant ``drt0`` with ``DETAILED_ROUTE_END_ITERATION=1`` on 10 threads. It stopped after two passes,
12,425 and 1,528 violations, the counts of ``full-5``'s first two passes, in 30 min 46 s. The project's map script
binned the 1,528 violations of the final report over the database::

    openroad -python -exit flow/scripts/drc_map.py --drc 5_route_drc.rpt --odb 5_1_grt.odb --out <folder>

By type and layer::

         type  M1   M2  V2   M3  V3   M4  V4  M5  V5  total
    CutSpcTbl   0    0   0    0  53    0  11   0  11     75
          EOL   0   72   0    7   0   17   0   0   0     96
Metal Spacing  10   34   0  206   0   50   0   3   0    303
      Recheck  11  247   0  171   0   20   0   0   0    449
        Short   0   48   1   40   0   21   0   0   0    110
   eolKeepOut   0  360   0   54   0   81   0   0   0    495
        total  21  761   1  478  53  189  11   3  11   1528

95.7% of them lie in the standard-cell area, 230 of them M3 signal-to-supply, and the map (10 um bins, top of the die
first, ``M`` a bin that is mostly macro, ``@`` 45 violations) puts them in the band below the rate-buffer SRAMs and at
the west ends of the SRAM row, where the SRAM pins are::

    |     M M M  M M  M M M    |
    | .  MM M M  M M. M M MM   |
    |-.  MM M M  M M. M M MM   |
    |    MM M M  M M  M M MM   |
    |    MM.M M  M M. M M MM   |
    |    MM M M  M M. M M MM   |
    |    MM.M M  M M  M M MM   |
    |-:-*MM M M  M M  M M MM   |
    | %#+MM M M..M.M  M M MM   |
    |.%:--*--=%::.==-+*--:.    |
    | .+=+#*+*.:=-==++-@*#+.   |
    | .==-++==-:.  -*=+--*.    |
    |  :. :.:+=.. ..::-:-*-=   |
    |        . :.   M:+-:.     |
    |               M.-.       |

The worst bins hold 30 to 45 violations at 59 to 77% local cell density and 12 to 17 signal pins per um2. The rate
of violations rises with cell density, from 6.5 per 1,000 pins in bins under 20% density to 13.0 and 15.2 in bins
of 60 to 80%, where 62% of all violations lie; 72% lie in bins of 12 or more pins per um2. The channels between the
SRAM columns hold almost none. The cause (local density in the band, pin access at the SRAM pins, or the M3 supply straps there) was
not separated in this run, and no floorplan change has been tried against it.
