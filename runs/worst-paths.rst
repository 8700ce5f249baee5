Worst paths
===========

The worst setup path at the slow corner and the worst hold path at the fast corner of
each level and mode, from the whole sign-off runs on the layouts of record *Repairs on
sign-off's extraction*, as ``make path-excerpts`` writes them
(``scripts/path_excerpts.py``). Each slack is checked against the run's ``report.json``.

The partition's binding setup path is a memory read: ``u_buf2.u_ram`` clocked at
1.790 ns, its 7.835 ns read to ``B_DOUT[0]``, one buffer, and ``read_data[64]_reg``
captured at 10.890 ns, +0.466 ns. Its binding hold path is the memory address of
``u_buf3.u_ram``, +0.077 ns at fast. The top's binding setup path is a beam input into a
partition's view, and its hold path the output FIFO's write data into its memory.

Partition
---------

.. include:: paths_brr_beam.rst

Top
---

.. include:: paths_brr_top.rst
