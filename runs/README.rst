Runs
====

Each row is one run of the flow that decided something. Setup figures are at the SS corner and
hold figures at the FF corner, with scan flops, clock gates, OCV derates and uncertainty. Runs at
placement are timed on estimated wires and ideal clocks, routed runs and sign-off runs on extracted
parasitics with the clock tree. The SRAMs have typical views only (timed with a 10% derate) and the
top times the partition by its views, so every timing figure here is an estimate. Overflow counts
gcell edges without a free track, and DRC the router's markers or, for a sign-off run, the deck's.

================================================ ========= ======== ======== ========= ======== === ===============
Run                                              Stage     WNS (ns) TNS (ns) Hold (ns) Overflow DRC Cell area (um2)
================================================ ========= ======== ======== ========= ======== === ===============
`ovl_pipe checks <ovl_pipe_checks.rst>`_         placement n/a      n/a      n/a       n/a      n/a 2,869
`ovl_pipe place <ovl_pipe_place.rst>`_           placement +0.106   0.000    n/a       n/a      n/a 2,550
`ovl_top place <ovl_top_place.rst>`_             placement +0.063   0.000    n/a       n/a      n/a 5,173
`ovl_pipe six MAC ways <mac_ways.rst>`_          placement +0.091   0.000    n/a       n/a      n/a 2,746
`ovl_pipe route <ovl_pipe_route.rst>`_           routed    +0.038   0.000    +0.010    0        0   3,137
`ovl_pipe sign-off 1 <ovl_pipe_signoff.rst>`_    sign-off  +0.044   0.000    +0.010    0        0   3,137
`ovl_top grid <ovl_top_grid.rst>`_               tree      -0.099   -3.097   +0.003    n/a      n/a 5,354
`ovl_top route <ovl_top_route.rst>`_             routed    +0.002   0.000    +0.009    0        0   5,935
`ovl_pipe sign-off 2 <ovl_pipe_signoff.rst>`_    sign-off  +0.042   0.000    +0.009    0        0   3,137
`ovl_pipe sign-off 3 <ovl_pipe_signoff.rst>`_    sign-off  +0.042   0.000    +0.009    0        0   3,137
`ovl_pipe sign-off 4 <ovl_pipe_signoff.rst>`_    sign-off  +0.042   0.000    +0.009    0        0   3,137
`ovl_top sign-off 1 <ovl_top_signoff.rst>`_      sign-off  +0.015   0.000    +0.009    0        n/a 5,935
`ovl_pipe sign-off 5 <ovl_pipe_signoff.rst>`_    sign-off  +0.042   0.000    +0.009    0        0   3,137
`ovl_top layout 2 <ovl_top_layout2.rst>`_        routed    -0.041   -1.368   +0.010    0        0   5,892
`ovl_top trim 2 <ovl_top_layout2.rst>`_          trim      +0.025   0.000    +0.009    0        0   5,892
`ovl_top sign-off 2 <ovl_top_signoff.rst>`_      sign-off  +0.054   0.000    +0.007    0        0   5,892
`ovl_top layout 3 <ovl_top_layout3.rst>`_        routed    -0.009   -0.149   +0.011    0        0   5,830
`ovl_top trim 3 <ovl_top_layout3.rst>`_          trim      +0.024   0.000    +0.011    0        0   5,830
`ovl_pipe release <ovl_pipe_signoff.rst>`_       sign-off  +0.045   0.000    +0.009    0        0   3,155
`ovl_top release <ovl_top_release.rst>`_         routed    -0.027   -2.518   +0.013    0        0   5,748
`ovl_top release trim <ovl_top_release.rst>`_    trim      +0.036   0.000    +0.014    0        0   5,748
`ovl_top sign-off 3 <ovl_top_signoff.rst>`_      sign-off  +0.045   0.000    +0.011    0        0   5,748
`ovl_top output ports <ovl_top_port_paths.rst>`_ trim      +0.036   0.000    +0.013    0        0   5,748
`ovl_top release 1.0 trim <release_1.0.rst>`_    trim      +0.036   0.000    +0.014    0        0   5,748
`ovl_pipe release 1.0 <release_1.0.rst>`_        sign-off  +0.045   0.000    +0.009    0        0   3,155
`ovl_top release 1.0 <release_1.0.rst>`_         sign-off  +0.045   0.000    +0.010    0        0   5,748
`ovl_top ECO build 1 <ovl_top_eco.rst>`_         ECO       +0.017   0.000    +0.014    0        0   5,822
`ovl_top ECO sign-off 1 <ovl_top_eco.rst>`_      sign-off  +0.039   0.000    +0.010    0        0   5,822
`ovl_top ECO held route <ovl_top_eco.rst>`_      ECO       +0.018   0.000    +0.014    0        0   5,822
`ovl_top ECO trunk keep-out <ovl_top_eco.rst>`_  ECO       +0.016   0.000    +0.014    0        0   5,822
`ovl_pipe release 1.1 <release_1.1.rst>`_        sign-off  +0.045   0.000    +0.009    0        0   3,155
`ovl_top release 1.1 <release_1.1.rst>`_         sign-off  +0.036   0.000    +0.011    0        0   5,822
`ovl_pipe release 2.0 <release_2.0.rst>`_        sign-off  +0.031   0.000    +0.009    0        0   3,205
`ovl_top release 2.0 route <release_2.0.rst>`_   routed    +0.014   0.000    +0.011    0        0   5,909
`ovl_top release 2.0 trim <release_2.0.rst>`_    trim      +0.061   0.000    +0.013    0        0   5,909
`ovl_top release 2.0 <release_2.0.rst>`_         sign-off  +0.059   0.000    +0.013    0        0   5,909
`ovl_top 2.1 first route <release_2.1.rst>`_     routed    -0.017   -0.837   +0.014    0        1   5,875
`ovl_top release 2.1 route <release_2.1.rst>`_   routed    -0.017   -0.831   +0.014    0        0   5,875
`ovl_top release 2.1 trim <release_2.1.rst>`_    trim      +0.055   0.000    +0.014    0        0   5,875
`ovl_pipe release 2.1 <release_2.1.rst>`_        sign-off  +0.031   0.000    +0.009    0        0   3,205
`ovl_top release 2.1 <release_2.1.rst>`_         sign-off  +0.063   0.000    +0.013    0        0   5,875
`ovl_top release 2.2 route <release_2.2.rst>`_   routed    +0.013   0.000    +0.015    0        0   5,887
`ovl_top release 2.2 trim <release_2.2.rst>`_    trim      +0.067   0.000    +0.014    0        0   5,887
`ovl_pipe release 2.2 <release_2.2.rst>`_        sign-off  +0.031   0.000    +0.009    0        0   3,205
`ovl_top release 2.2 <release_2.2.rst>`_         sign-off  +0.077   0.000    +0.014    0        0   5,887
`ovl_top 2.3 loop route <release_2.3.rst>`_      routed    -1.653   n/a      n/a       n/a      n/a n/a
`ovl_top release 2.3 route <release_2.3.rst>`_   routed    +0.055   0.000    +0.011    0        0   5,894
`ovl_top 2.3 trim, descent <release_2.3.rst>`_   trim      +0.063   0.000    +0.011    0        0   5,894
`ovl_top release 2.3 trim <release_2.3.rst>`_    trim      +0.063   0.000    +0.011    0        0   5,894
`ovl_pipe release 2.3 <release_2.3.rst>`_        sign-off  +0.031   0.000    +0.009    0        0   3,205
`ovl_top release 2.3 <release_2.3.rst>`_         sign-off  +0.052   0.000    +0.011    0        0   5,894
================================================ ========= ======== ======== ========= ======== === ===============
