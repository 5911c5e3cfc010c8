Run 09: port buffers on the reset ports, and a setup margin
===========================================================

The fix of run r08 (``flow/top/place.tcl`` frees the reset bypass cells for
port buffering) was built on a separate clone, and the top's failing and
nearby checks were run with ``signoff run --only``. Every input that reaches
the bypass gates then had its buffer (``input14211`` on ``s_axi_aresetn``,
``input14232`` on ``test_mode``), and ``electrical`` passed. The change moved
the placement, and one broadcast path fell 0.5 ps short.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 905 s
           fail setup/func/SS: -0.000506 ns (at least 0), u_object_input.broadcast_data[249]$_SDFF_PP0_/QN
                to u_tile_7/obj_data[249]; 1 of 15114 endpoints miss, by 0.000506 ns in all
   PASS  electrical   13 of 13 items passed, 905 s
   PASS  crossings    4 of 4 items passed, 937 s

Cause
-----

The flow's own final report read that layout at +2.8 ps of setup slack. The
routed repair had aimed at 0, and sign-off's extraction reads the long
broadcast nets over the tiles 3.3 ps slower than the flow's. In runs r06 and
r08 the same repair had left +34.7 and +23.1 ps by chance of the placement.
The routed repair now aims at 10 ps of setup slack, as it already did for
hold (``setup_margin`` in ``flow/top/config.tcl``).

With the margin, only the routed stage ran again, and the flow's final setup
slack rose to +18.6 ps. The same ``--only`` checks then gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 809 s
   PASS  slack        42 of 42 items passed, 809 s

=========================  ===============  ===============  ===============
figure                     r08              r09, no margin   r09, 10 ps
=========================  ===============  ===============  ===============
port buffers               1 port missing   all              all
setup at SS, sign-off      +23.1 ps         -0.5 ps          +29.9 ps
hold at FF, sign-off       +4.0 ps          +6.3 ps          +5.4 ps
setup at SS, the flow      n/a              +2.8 ps          +18.6 ps
=========================  ===============  ===============  ===============

The routing check of this layout was stopped unfinished, since the clean run
that followed (r10) runs every check on the same layout, which the flow
rebuilds exactly.
