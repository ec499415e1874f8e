Run 24: hold repaired at the route stage only (failed)
======================================================

Run 21 found that paths through the tree stage's hold buffers kept a median
of 24 to 38 ps of slack in sign-off's timing, and run 22 showed a
descriptor input with ten buffers and 48 ps to spare. This trial took the
hold repair out of the top's tree stage altogether, on run 23's database,
so that hold would be repaired only on the router's wires and then on
sign-off's extraction.

The route stage's repair on the router's wires then found 2,769 endpoints
short and inserted 13,400 hold buffers, and the pass on sign-off's
extraction another 1,606, 15,141 in all against run 23's 12,593::

    [INFO RSZ-0046] Found 2769 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13400 hold buffers.
    [INFO RSZ-0046] Found 166 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1606 hold buffers.

With its 8 ps margin on the router's wires the route stage needed more
buffers than the tree stage had put in without a margin, so repairing later
does not remove the spare slack that run 21 saw. The run was stopped in its last detailed route, and the tree
stage keeps run 23's repair without margin.
