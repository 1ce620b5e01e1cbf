# PASS SCHEDULE
# The detailed router's passes, as in its source: window size,
# offset, maze iterations, shape cost, marker cost, fixed-shape cost, marker
# decay, rip-up mode (1: all, 0: around violations, 2: near violations),
# follow guides. A shape cost of 8 and a marker cost of 32 are the router's
# defaults.
set schedule {
  0  {7  0 3  8  0   8 0.95 1 1}
  1  {7 -2 3  8  8   8 0.95 1 1}
  2  {7 -5 3  8  8   8 0.95 1 1}
  3  {7  0 8  8 32  16 0.95 0 0}
  4  {7 -1 8  8 32  16 0.95 0 0}
  5  {7 -2 8  8 32  16 0.95 0 0}
  6  {7 -3 8  8 32  16 0.95 0 0}
  7  {7 -4 8  8 32  16 0.95 0 0}
  8  {7 -5 8  8 32  16 0.95 0 0}
  9  {7 -6 8  8 32  16 0.95 0 0}
  10 {7  0 8 16 32  24 0.95 0 0}
  11 {7 -1 8 16 32  24 0.95 0 0}
  12 {7 -2 8 16 32  24 0.95 0 0}
  13 {7 -3 8 16 32  24 0.95 0 0}
  14 {7 -4 8 16 32  24 0.95 0 0}
  15 {7 -5 8 16 32  32 0.95 0 0}
  16 {7 -6 8 16 32  32 0.95 0 0}
  17 {7 -3 8  8 32  32 0.95 1 0}
  18 {7  0 8 32 32  32 0.95 0 0}
  19 {7 -1 8 32 32  32 0.95 0 0}
  20 {7 -2 8 32 32  80 0.95 0 0}
  21 {7 -3 8 32 32  80 0.95 0 0}
  22 {7 -4 8 32 32  80 0.95 0 0}
  23 {7 -5 8  8 32  80 0.95 2 0}
  24 {7 -6 8 32 32  80 0.95 0 0}
  25 {5 -2 8  8 32  80 0.95 1 0}
}
