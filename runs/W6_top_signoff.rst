W6: the sign-off command's checks on T12, in groups
===================================================

W6 judges the layouts of T12 and L8 from the clean checkout of commit 260fc4c
(the bench at aee0deb and 4b5bd0c for the function groups). A whole run of
the top takes close to four hours here, so its checks were started as six
groups of ``signoff run signoff/dfe_top.toml --only ...``, each with its own
output folder and two or three jobs, beside the lane's whole run and the
project's own checks::

    function   lock,design,bench,coverage,mutants          -j 3 (commit 4b5bd0c)
    logic      size,equiv,rtl,structure,crossings,gatesim  -j 3
    timing     corners,parasitics,slack,clocks,electrical  -j 3
    constr     sdc,constrained,exceptions                  -j 2
    layout     placement,macros,grid,routing,antenna,power,ir  -j 3
    decks      lvs,drc                                     -j 3

Memory ran out once with all of them and the own checks at the same time: the
kernel stopped the DRC job and the layout group (after grid had passed), and
both were started again with the checks that had not yet passed. Each group
ends in SIGNOFF PARTIAL, so no single verdict of the top exists for T12.

Where the groups stood when the work landed (time from each group's start)::

    PASS  lock, design, bench (24 of 24), coverage, mutants   function, 3586 s
    PASS  size, structure, equiv, crossings, rtl, gatesim (24 of 24)   logic, 2359 s
    PASS  electrical (13 of 13), parasitics, slack (45 of 45), corners   timing, 2898 s
    PASS  lvs (7 of 7)                                      decks, 1213 s
    PASS  grid (7 of 7)                                     layout, before the stop
    PASS  placement, power (11 of 11), macros (11 of 11), ir (2 of 2)   layout, 4060 s
    N/A   antenna (the kit has no antenna rules)
    not finished: clocks, sdc, constrained, exceptions, routing, drc
    not run: levels, goals, record, frozen, rebuilt, faults

So 21 checks passed and none failed, but six had not finished when the work
had to land, and the checks that need a whole run were not made. The top has
no verdict on T12. The static drop is 1.75% on VDD and 1.19% on VSS against
2%, with the bump list rewritten for the frozen outline (W5 had 1.87% on the
list of the earlier outline). The structure check, which failed on T11, passes
with the lockup latches back.

The function group on 4b5bd0c caught 26 of 30 mutants over all modules and 19
of 20 in control logic, with coverage of 97.0% of lines and 95.7% of branches
and the bench at 24 of 24 items (41 s of simulation under a load average near
20). The same group on e81d3aa, before ``ready_hold`` covered an early close in
the first lap, had caught 25 of 30: mutant 15 of that draw, the slot finder's
early-lap flag of block 2 held at 1, was new with the changed start control.
Its pending row came back for that run and is gone again.

The sign-off timing agrees with the flow's to within a few ps. The worst
setup is +12.4 ps (func SS, into ``u_link_reader2.masked_ready_q``) and the
worst hold +7.6 ps (FF, a scan input in the ring tags), read from the slack
check's own tables.
