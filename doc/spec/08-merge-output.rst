8. Merge output
===============

To be written.
