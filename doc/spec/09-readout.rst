9. Readout
==========

To be written.
