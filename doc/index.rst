Ikaite-RTR fabric quad
======================

The quad is a block of the network of a wafer-scale training accelerator,
with four mesh routers in its corners and the network interfaces, the
epoch-marker controller and the APB3 slave between them, on ASAP7 at
1.05 GHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Quad specification <spec.rst>`_
     - The design, its function, hop latency, top logic, resets,
       clocking, scan, power, floorplan, budgets, sizing and revision B.
   * - `Interface specification <interface.rst>`_
     - Ports, flit and header format, credits, register map, refusals,
       the outcome wherever requests meet, and resets as seen at the
       pins.
   * - `Integration notes <integration.rst>`_
     - Reset grouping, firmware boot and repair, pin sides, clock entry,
       power pins and what a core must do.
   * - `Protocol models <protocol_models.rst>`_
     - The Murphi models of the messages and the router pipeline, what
       they check and what they leave out.
   * - `Design review <design_review.rst>`_
     - The review findings, their fixes and the runs that cover them.
