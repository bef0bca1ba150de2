T1 and T2: first placements of the top
======================================

T1 placed the top with an early view of the placed lane and missed badly:
-1005 ps WNS and -23.9 ns TNS at SS with ideal clocks. Every one of the 33
failing endpoints ended at a lane pin, and none was a top register path.

::

    scan_in[15] -> u_lane7/scan_in[1]   checked against adc_clk7   -1005 ps
    rst_core_n  -> u_lane0/rst_core_n   checked against adc_clk0    -446 ps

The lane's view carried setup checks from ``scan_in`` to ``adc_clk`` because
the scan flops' SI checks have no condition on SE, so holding ``scan_en`` at 0
did not remove them. The view also lost the lane's own bound on its
``clk_core`` to ``adc_clk`` crossing, since the view writer leaves out
exceptions written with ``-to``.

For T2 the view is written with the SI checks cut and ``scan_clk`` held at 0,
one Liberty file per corner in its own session, and the top's SDC bounds the
``clk_core`` to ``adc_clkN`` crossings through the lanes itself, as the lane's
SDC does. The die was also resized by the specification's rule at 53%.

====================  ===========  ===========
Figure                T1           T2
====================  ===========  ===========
Cells by synthesis    58,809       45,870
Die (um)              482 x 344    471 x 336
Utilization           56.3%        52.9%
Setup WNS at SS       -1005.4 ps   +74.3 ps
Setup TNS at SS       -23.9 ns     0
Hold WNS, ideal       -761.5 ps    -8.0 ps
====================  ===========  ===========

T2 runs with ideal clocks, and 94 endpoints lie within 100 ps. Most are in the
link readers, on ripple adders of full-adder cells whose weak carry output the
repair buffers bit by bit. They are expected to fail once the tree's skew is
in, so the wide time arithmetic in the readers is the next RTL change. The
synthesized netlist of T2 (45,870 cells) is over the 45,000 ceiling, and the
early check of the constraints passes in both modes.
