.. ----------------------------------------------------------------------------
.. index.rst -- Skipjack-KLE document index
.. ----------------------------------------------------------------------------

##########################
Skipjack-KLE Documentation
##########################

Skipjack-KLE is the kernel launch engine of a compute GPU, one flat block on
ASAP7 with a seven-layer metal stack, in grades of 800 MHz and 1.0 GHz of its
fabric clock. Its documents are
listed in the following table.

============================  ==================================================================
Document                      Content
============================  ==================================================================
`Specification`_              Design, formats, pipeline, throughput, memories, clocks and resets, scan, floorplan, sign-off, protocol model checking
`Interface Specification`_    Ports, protocols, software rules, registers, resets at the ports, collisions, integration notes
`Design Review`_              Review findings with their fixes and covering runs
`Integration Notes`_          Outline, grids, pins, supply, clocks, port budgets, resets, scan and hand-off views for the chip
============================  ==================================================================

.. _Specification: specification.html
.. _Interface Specification: interface.html
.. _Design Review: design_review.html
.. _Integration Notes: integration.html
