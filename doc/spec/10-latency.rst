10. Latency
===========

To be written.
