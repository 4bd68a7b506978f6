Transpose block size
====================

The transpose block is the parameter that sets the block's size. Each size
was synthesized by the project's synthesis script with the top's
``TRANSPOSE_W`` and ``TRANSPOSE_H`` set by ``read_slang -G``, on the RTL of
commit 6f1c9b7. The counts are Yosys's, after mapping at the slow corner.

=====  ===========  ======================  =========  ==============
size   cells        cells without buffers   registers  cell area um2
=====  ===========  ======================  =========  ==============
4x2    59,776       53,712                  7,368      7,033
4x4    60,764       54,585                  7,613      7,146
8x2    68,151       61,141                  7,642      7,941
8x4    71,326       64,019                  8,143      8,280
=====  ===========  ======================  =========  ==============

The planned size is about 50,000 placed instances. Every size is above it
before placement adds taps and repair buffers, so the smallest, 4x2, comes
nearest and is the design's default. The count is about 20% over the
estimate at the smallest size. The logic that sets it is the slot state
(512 beat counts and 2,048 fault flags with their read multiplexers) and
the translation valid bits, which the specification fixes, so the estimate
stays missed and nothing is added or removed to meet it. Throughput does
not depend on the size: the bench's workload run gives 2.000 egress pixels
per pixel clock at 4x2 and at 4x4.

After the two-level lookup
--------------------------

The RTL of commit 0e64094 removed most of the slot lookup's multiplexers,
and the count fell by about 11,000 cells. Two sizes were synthesized again
by the same script (4x4 with ``read_slang -G TRANSPOSE_H=4`` in a scratch
copy of it):

=====  ===========  ======================  =========  ==============
size   cells        cells without buffers   registers  cell area um2
=====  ===========  ======================  =========  ==============
4x2    45,375       41,433                  6,902      5,748
4x4    46,980       43,091                  7,147      5,920
=====  ===========  ======================  =========  ==============

Placement of 4x2 (run 13) gives 51,109 placed cells with taps and repair
buffers, 2.2% over the estimate, and 4x4 adds about 1,600 more, so 4x2 is
still nearest and stays the default.
