# the slice's settings with signal routing raised to M6, one layer above the lock
s/^set max_layer M5$/set max_layer M6/
