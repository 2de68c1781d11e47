13. Physics
===========

To be written.
