12. Model
=========

To be written.
