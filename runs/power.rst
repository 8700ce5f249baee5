Power by kind
=============

The power check of each whole sign-off run gives the level's power on the bench's
sustained workload at the typical corner, split by kind. ``make power-split``
(``scripts/power_split.py``) reads both runs on the layouts of record *Repairs on
sign-off's extraction*, checks that every split adds up to its total, and writes the
tables below. The partition's clock network takes 8.32 of its 14.74 mW (56%), and the
top's own clock network 10.53 mW. Over the whole block the clock networks take 43.8 mW
(4 x 8.32 + 10.53) of 81.15 mW, and the memories 3.55 mW.

.. include:: power_split.rst
