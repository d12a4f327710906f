..
   =====================================================================
   index.rst    Contents of the scatter engine documents
   =====================================================================

#########################
Scatter Engine Documents
#########################

The documents of the triggered-operation scatter engine are the following:

1. `Specification <specification.rst>`_: function, units and pipeline, memories, clocks, resets and modes, timing
   budgets, floorplan and clocking, power grid, protocol checking and verification.
2. `Interface <interface.rst>`_: ports, registers, commands, descriptors, headers, counters, host events, ordering,
   conflicts and resets.
3. `Protocol checking <protocol_checking.rst>`_: the Murphi models of the ordering and replay rules and their
   findings.
4. `Design review <design_review.rst>`_: the findings of the review of the plan and their fixes.
