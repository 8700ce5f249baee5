Power by kind
=============

The power check of each whole sign-off run gives the level's power on the bench's
sustained workload at the typical corner, split by kind. ``make power-split``
(``scripts/power_split.py``) reads both whole runs of release 1.2's clean build (record
*Release 1.2*), checks that every split adds up to its total, and writes the tables
below. The partition's clock network takes 4.10 of its 7.71 mW (53%), and the top's own
clock network 8.41 mW. Over the whole block the clock networks take 24.81 mW
(4 x 4.10 + 8.41) of 48.45 mW, and the memories 3.53 mW. On release 1.1's layouts (record
*Repairs on sign-off's extraction*) the same split read 8.32 of the partition's 14.74 mW
and 10.53 mW in the top's own clock network, 43.8 of 81.15 mW in the clock networks over
the whole block; the README sets the two releases side by side.

.. include:: power_split.rst
