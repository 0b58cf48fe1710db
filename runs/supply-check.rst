Supply pins after placement
===========================

A supply item was added to the floorplan check: every supply pin of every instance must sit on a supply net of its own kind.
On the lane's placed database (``lane-05``) it failed::

    FAIL supplies: 83828 supply pins, 2928 not on a supply net of their kind place3918/VDD place3918/VSS place3917/VDD

The cells that placement repair adds, and some that it resizes, reach the database after the grid's ``global_connect`` and were never joined.
The repair hook now applies the grid's rules again at its end.
The re-placed lane then passed::

    PASS supplies: 83828 supply pins, 0 not on a supply net of their kind

The item was also seen to fail on a copy of the database with one cell's VDD pin cut.
Only the lane was re-placed.
The cancellation partition shares the hook, but its database was not checked again.
The top has its own flow and was not checked either.
