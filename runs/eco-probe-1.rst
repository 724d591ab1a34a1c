Two probes of the ECO: the recurring hold miss and the clock rule's spacing
============================================================================

Run ``eco-probe-1`` reads the databases of ``eco-6`` (flow 8752181) and changes none of them. It answers two questions
that ``eco-6.rst`` left open: why the first round reads hold +10.0 ps on its estimates while the routed result reads
about -7 ps at one scan input, and whether the wires that the ECO draws keep the clock tree's double spacing to the
kept clock wires. Each probe ran on one thread beside the clean rebuild of ``full-5``.

The hold miss at ``u_rate_buffer/fill_level[4]/SI``
---------------------------------------------------

The probe ``runs/probes/eco_split_parasitics.tcl`` loads the first round's input database (``full-4``'s routed main
run) with sign-off's SS and FF extraction of it, as ``eco.tcl`` does, and reports the hold path at the fast corner.
It then inserts, in the same session, the BUFx2 SLVT that the round's ``repair_design`` put on the scan input's
driving net (``wire11261``, for slew at ``wr_data_q[27]/QN``) at the same place, and reports again. The path through
that net, in the probe and in sign-off's timing of the routed first round (``mid-eco``, FF, ``shift``)::

                                      probe, as read   probe, buffer added   mid-eco, routed
    wr_data_q[27]/QN    load, delay   20.9 fF  61.9 ps   18.5 fF  58.9 ps      0.95 fF  27.2 ps
    wire11261/Y         load, delay       (none)         2.4 fF   23.0 ps      11.6 fF  16.3 ps
    hold6588/Y          delay                  36.2 ps            15.6 ps               22.7 ps
    SI arrival                              387.2 ps           386.8 ps              357.9 ps
    hold slack                              +23.3 ps           +22.7 ps               -6.8 ps

Once the buffer splits the net, the session keeps the extracted wire of the whole old net (18.0 fF) on the
flop's side, where the routed net is a hop of about 2 um to the buffer, and gives the buffer's new net, which now
carries the long wire to ``u_rate_buffer/_2841_`` about 80 um away, no wire at all (``EST-0027``: no estimated parasitics). The
flop's output therefore reads 32 ps slower in the session than in the layout, and the hold repair, which counts
+22.7 ps here, has no reason to touch the endpoint. The same error applies to every net that the first round's
``repair_design`` splits (21 buffers in 18 nets in ``eco-6``); this endpoint is the one where it crosses zero.

The second round repairs the endpoint on sign-off's extraction of the routed first round, so the signed database is
not affected. The cure belongs in ``eco.tcl``: after ``repair_design``, give the nets that it changed parasitics of
their new shape (for example, an incremental global route of those nets and their estimate from it) before the hold
repair. It was not made in this run, since a change to the ECO scripts reruns the ECO of the clean rebuild.

The clock rule's spacing next to ECO wires
------------------------------------------

The clock tree's root and branch nets carry non-default rules that double the spacing (0.036 um on M2 and M3, 0.048
on M4 and M5, 0.064 on M6 and M7). The ECO takes these rules off the nets with kept wires for its detailed route and
puts them back after it (``eco-5.rst``), so that its new wires are drawn to the layer's own spacing beside clock
wires. ``scripts/ndr_spacing_report.py`` counts, on a routed database, the wire segments of other nets that run
beside a rule net's wire closer than the rule's spacing (``openroad -python -exit scripts/ndr_spacing_report.py
DATABASE``)::

    database                           nets with a rule   segment pairs closer than the rule
    base/6_final.odb (main run)              333          18   (M2 18)
    eco1/6_final.odb (first round)           333          136  (M2 23, M3 15, M4 90, M5 3, M6 5)
    eco/6_final.odb (signed off)             333          144  (M2 23, M3 16, M4 93, M5 6, M6 6)

Every pair sits at the layer's own minimum spacing (half the rule's), and sign-off's DRC, which holds these nets to
the layer spacing, passes. The main run's 18 pairs are M2 pin-access segments; the ECO adds 126, mostly on M4. Their
coupling is in sign-off's extraction and timing, which pass; what the rule adds beyond that (noise margin on the
clock) is given up at these 144 places. On a database with no rule net (``base/3_place.odb``) the script exits 1
with ``no net with a non-default rule``.
