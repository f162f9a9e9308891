# the error log's overflow count without its reset, which leaves the interrupt unknown
s/^      overflow_count <= '0;$/      overflow_count <= overflow_count;/
