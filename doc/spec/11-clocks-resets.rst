11. Clocks resets
=================

To be written.
