ofp
===

The ofp block is a four-channel correlated-noise optimal-filter event
processor on IHP SG13G2. It takes 512-sample records of four detector
channels and returns the amplitudes of two pulse templates, a chi-square and
the best lag for each record. This manual is kept for the block's design,
verification and chip integration.

==================  ==========================================================
chapter             contents
==================  ==========================================================
`Specification`_    function, event schedule, memories, clocks and resets,
                    floorplan, clocking, power grid, sizes and margins
`Interface`_        ports, sample link, event stream, registers, resets and
                    modes
`Numerics`_         the bit-exact definition of every computed value
`Core`_             event sequencer, lanes, transforms, bin and lag stages
`Periphery`_        sample capture, FIFO, AHB front end and clock crossings
`Model`_            reference model and its checks
`Testbench`_        self-checking testbench and its tests
`Floorplan`_        outline, macro and pin placement, grid and clock tree
`Design review`_    faults found in the architecture and their coverage
`Integration`_      outline, pins, supply, clocks, resets and hand-off views
`Checks`_           the project's own checks beside the sign-off command
`Routing`_          clock tree, routing, fill and GDS
`Power`_            power grid, feed points and static IR drop
`Hand-off`_         the views delivered with the block
`Release`_          releases 1.3, 1.2 and 1.1: sign-off, open items, views
==================  ==========================================================

.. _Specification: specification.html
.. _Interface: interface.html
.. _Numerics: numerics.html
.. _Core: core.html
.. _Periphery: periphery.html
.. _Model: model.html
.. _Testbench: testbench.html
.. _Floorplan: floorplan.html
.. _Design review: design_review.html
.. _Integration: integration.html
.. _Checks: checks.html
.. _Routing: routing.html
.. _Power: power.html
.. _Hand-off: handoff.html
.. _Release: release.html
