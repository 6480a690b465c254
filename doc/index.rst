.. ============================================================================
.. index.rst
.. GIFU-FDG documents
.. ============================================================================

=========================
GIFU-FDG Documents
=========================

GIFU-FDG is the receive focusing-delay and aperture generator of a
256-channel ultrasound beamformer, built in ASAP7 for a 1.0 GHz core clock.
The specification defines its function, floorplan and clocking, the interface
document gives everything seen at its ports and registers, and the design
review keeps the faults found in the plan with the tests that cover them.
The integration notes list the views, clocks, power and provisions that the
chip needs, and the release notes say what each release holds and what is
open in it.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release_notes
