=========================================
Track Segment Finder: Specification
=========================================

.. include:: spec/01-design.rst
.. include:: spec/02-geometry.rst
.. include:: spec/03-line.rst
.. include:: spec/04-receivers.rst
.. include:: spec/05-hit-window.rst
.. include:: spec/06-segments.rst
.. include:: spec/07-hough.rst
.. include:: spec/08-merge-output.rst
.. include:: spec/09-readout.rst
.. include:: spec/10-latency.rst
.. include:: spec/11-clocks-resets.rst
.. include:: spec/12-model.rst
.. include:: spec/13-physics.rst
