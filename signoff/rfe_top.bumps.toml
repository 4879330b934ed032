# rfe_top supply bumps, written by scripts/top/bumps.tcl from the top's power grid

[power]
sources.VDD = [
    ["M9", 39.800, 32.070],
    ["M9", 39.800, 33.670],
    ["M9", 39.800, 35.270],
    ["M9", 39.800, 36.870],
    ["M9", 39.800, 38.470],
    ["M9", 39.800, 40.070],
    ["M9", 39.800, 41.670],
    ["M9", 39.800, 43.270],
    ["M9", 39.800, 44.870],
    ["M9", 39.800, 46.470],
    ["M9", 39.800, 48.070],
    ["M9", 39.800, 118.470],
    ["M9", 39.800, 120.070],
    ["M9", 39.800, 121.670],
    ["M9", 39.800, 123.270],
    ["M9", 39.800, 124.870],
    ["M9", 39.800, 126.470],
    ["M9", 39.800, 128.070],
    ["M9", 39.800, 129.670],
    ["M9", 39.800, 131.270],
    ["M9", 39.800, 132.870],
    ["M9", 39.800, 134.470],
    ["M9", 39.800, 204.870],
    ["M9", 39.800, 206.470],
    ["M9", 39.800, 208.070],
    ["M9", 39.800, 209.670],
    ["M9", 39.800, 211.270],
    ["M9", 39.800, 212.870],
    ["M9", 39.800, 214.470],
    ["M9", 39.800, 216.070],
    ["M9", 39.800, 217.670],
    ["M9", 39.800, 219.270],
    ["M9", 39.800, 220.870],
    ["M9", 39.800, 291.270],
    ["M9", 39.800, 292.870],
    ["M9", 39.800, 294.470],
    ["M9", 39.800, 296.070],
    ["M9", 39.800, 297.670],
    ["M9", 39.800, 299.270],
    ["M9", 39.800, 300.870],
    ["M9", 39.800, 302.470],
    ["M9", 39.800, 304.070],
    ["M9", 39.800, 305.670],
    ["M9", 39.800, 307.270],
    ["M9", 39.800, 377.670],
    ["M9", 39.800, 379.270],
    ["M9", 39.800, 380.870],
    ["M9", 39.800, 382.470],
    ["M9", 39.800, 384.070],
    ["M9", 39.800, 385.670],
    ["M9", 39.800, 387.270],
    ["M9", 39.800, 388.870],
    ["M9", 39.800, 390.470],
    ["M9", 39.800, 392.070],
    ["M9", 39.800, 393.670],
    ["M9", 39.800, 464.070],
    ["M9", 39.800, 465.670],
    ["M9", 39.800, 467.270],
    ["M9", 39.800, 468.870],
    ["M9", 39.800, 470.470],
    ["M9", 39.800, 472.070],
    ["M9", 39.800, 473.670],
    ["M9", 39.800, 475.270],
    ["M9", 39.800, 476.870],
    ["M9", 39.800, 478.470],
    ["M9", 39.800, 480.070],
    ["M9", 126.200, 32.070],
    ["M9", 126.200, 33.670],
    ["M9", 126.200, 35.270],
    ["M9", 126.200, 36.870],
    ["M9", 126.200, 38.470],
    ["M9", 126.200, 40.070],
    ["M9", 126.200, 41.670],
    ["M9", 126.200, 43.270],
    ["M9", 126.200, 44.870],
    ["M9", 126.200, 46.470],
    ["M9", 126.200, 48.070],
    ["M9", 126.200, 118.470],
    ["M9", 126.200, 120.070],
    ["M9", 126.200, 121.670],
    ["M9", 126.200, 123.270],
    ["M9", 126.200, 124.870],
    ["M9", 126.200, 126.470],
    ["M9", 126.200, 128.070],
    ["M9", 126.200, 129.670],
    ["M9", 126.200, 131.270],
    ["M9", 126.200, 132.870],
    ["M9", 126.200, 134.470],
    ["M9", 126.200, 204.870],
    ["M9", 126.200, 206.470],
    ["M9", 126.200, 208.070],
    ["M9", 126.200, 209.670],
    ["M9", 126.200, 211.270],
    ["M9", 126.200, 212.870],
    ["M9", 126.200, 214.470],
    ["M9", 126.200, 216.070],
    ["M9", 126.200, 217.670],
    ["M9", 126.200, 219.270],
    ["M9", 126.200, 220.870],
    ["M9", 126.200, 291.270],
    ["M9", 126.200, 292.870],
    ["M9", 126.200, 294.470],
    ["M9", 126.200, 296.070],
    ["M9", 126.200, 297.670],
    ["M9", 126.200, 299.270],
    ["M9", 126.200, 300.870],
    ["M9", 126.200, 302.470],
    ["M9", 126.200, 304.070],
    ["M9", 126.200, 305.670],
    ["M9", 126.200, 307.270],
    ["M9", 126.200, 377.670],
    ["M9", 126.200, 379.270],
    ["M9", 126.200, 380.870],
    ["M9", 126.200, 382.470],
    ["M9", 126.200, 384.070],
    ["M9", 126.200, 385.670],
    ["M9", 126.200, 387.270],
    ["M9", 126.200, 388.870],
    ["M9", 126.200, 390.470],
    ["M9", 126.200, 392.070],
    ["M9", 126.200, 393.670],
    ["M9", 126.200, 464.070],
    ["M9", 126.200, 465.670],
    ["M9", 126.200, 467.270],
    ["M9", 126.200, 468.870],
    ["M9", 126.200, 470.470],
    ["M9", 126.200, 472.070],
    ["M9", 126.200, 473.670],
    ["M9", 126.200, 475.270],
    ["M9", 126.200, 476.870],
    ["M9", 126.200, 478.470],
    ["M9", 126.200, 480.070],
    ["M9", 212.600, 32.070],
    ["M9", 212.600, 33.670],
    ["M9", 212.600, 35.270],
    ["M9", 212.600, 36.870],
    ["M9", 212.600, 38.470],
    ["M9", 212.600, 40.070],
    ["M9", 212.600, 41.670],
    ["M9", 212.600, 43.270],
    ["M9", 212.600, 44.870],
    ["M9", 212.600, 46.470],
    ["M9", 212.600, 48.070],
    ["M9", 212.600, 118.470],
    ["M9", 212.600, 120.070],
    ["M9", 212.600, 121.670],
    ["M9", 212.600, 123.270],
    ["M9", 212.600, 124.870],
    ["M9", 212.600, 126.470],
    ["M9", 212.600, 128.070],
    ["M9", 212.600, 129.670],
    ["M9", 212.600, 131.270],
    ["M9", 212.600, 132.870],
    ["M9", 212.600, 134.470],
    ["M9", 212.600, 204.870],
    ["M9", 212.600, 206.470],
    ["M9", 212.600, 208.070],
    ["M9", 212.600, 209.670],
    ["M9", 212.600, 211.270],
    ["M9", 212.600, 212.870],
    ["M9", 212.600, 214.470],
    ["M9", 212.600, 216.070],
    ["M9", 212.600, 217.670],
    ["M9", 212.600, 219.270],
    ["M9", 212.600, 220.870],
    ["M9", 212.600, 291.270],
    ["M9", 212.600, 292.870],
    ["M9", 212.600, 294.470],
    ["M9", 212.600, 296.070],
    ["M9", 212.600, 297.670],
    ["M9", 212.600, 299.270],
    ["M9", 212.600, 300.870],
    ["M9", 212.600, 302.470],
    ["M9", 212.600, 304.070],
    ["M9", 212.600, 305.670],
    ["M9", 212.600, 307.270],
    ["M9", 212.600, 377.670],
    ["M9", 212.600, 379.270],
    ["M9", 212.600, 380.870],
    ["M9", 212.600, 382.470],
    ["M9", 212.600, 384.070],
    ["M9", 212.600, 385.670],
    ["M9", 212.600, 387.270],
    ["M9", 212.600, 388.870],
    ["M9", 212.600, 390.470],
    ["M9", 212.600, 392.070],
    ["M9", 212.600, 393.670],
    ["M9", 212.600, 464.070],
    ["M9", 212.600, 465.670],
    ["M9", 212.600, 467.270],
    ["M9", 212.600, 468.870],
    ["M9", 212.600, 470.470],
    ["M9", 212.600, 472.070],
    ["M9", 212.600, 473.670],
    ["M9", 212.600, 475.270],
    ["M9", 212.600, 476.870],
    ["M9", 212.600, 478.470],
    ["M9", 212.600, 480.070],
    ["M9", 299.000, 32.070],
    ["M9", 299.000, 33.670],
    ["M9", 299.000, 35.270],
    ["M9", 299.000, 36.870],
    ["M9", 299.000, 38.470],
    ["M9", 299.000, 40.070],
    ["M9", 299.000, 41.670],
    ["M9", 299.000, 43.270],
    ["M9", 299.000, 44.870],
    ["M9", 299.000, 46.470],
    ["M9", 299.000, 48.070],
    ["M9", 299.000, 118.470],
    ["M9", 299.000, 120.070],
    ["M9", 299.000, 121.670],
    ["M9", 299.000, 123.270],
    ["M9", 299.000, 124.870],
    ["M9", 299.000, 126.470],
    ["M9", 299.000, 128.070],
    ["M9", 299.000, 129.670],
    ["M9", 299.000, 131.270],
    ["M9", 299.000, 132.870],
    ["M9", 299.000, 134.470],
    ["M9", 299.000, 204.870],
    ["M9", 299.000, 206.470],
    ["M9", 299.000, 208.070],
    ["M9", 299.000, 209.670],
    ["M9", 299.000, 211.270],
    ["M9", 299.000, 212.870],
    ["M9", 299.000, 214.470],
    ["M9", 299.000, 216.070],
    ["M9", 299.000, 217.670],
    ["M9", 299.000, 219.270],
    ["M9", 299.000, 220.870],
    ["M9", 299.000, 291.270],
    ["M9", 299.000, 292.870],
    ["M9", 299.000, 294.470],
    ["M9", 299.000, 296.070],
    ["M9", 299.000, 297.670],
    ["M9", 299.000, 299.270],
    ["M9", 299.000, 300.870],
    ["M9", 299.000, 302.470],
    ["M9", 299.000, 304.070],
    ["M9", 299.000, 305.670],
    ["M9", 299.000, 307.270],
    ["M9", 299.000, 377.670],
    ["M9", 299.000, 379.270],
    ["M9", 299.000, 380.870],
    ["M9", 299.000, 382.470],
    ["M9", 299.000, 384.070],
    ["M9", 299.000, 385.670],
    ["M9", 299.000, 387.270],
    ["M9", 299.000, 388.870],
    ["M9", 299.000, 390.470],
    ["M9", 299.000, 392.070],
    ["M9", 299.000, 393.670],
    ["M9", 299.000, 464.070],
    ["M9", 299.000, 465.670],
    ["M9", 299.000, 467.270],
    ["M9", 299.000, 468.870],
    ["M9", 299.000, 470.470],
    ["M9", 299.000, 472.070],
    ["M9", 299.000, 473.670],
    ["M9", 299.000, 475.270],
    ["M9", 299.000, 476.870],
    ["M9", 299.000, 478.470],
    ["M9", 299.000, 480.070],
    ["M9", 385.400, 32.070],
    ["M9", 385.400, 33.670],
    ["M9", 385.400, 35.270],
    ["M9", 385.400, 36.870],
    ["M9", 385.400, 38.470],
    ["M9", 385.400, 40.070],
    ["M9", 385.400, 41.670],
    ["M9", 385.400, 43.270],
    ["M9", 385.400, 44.870],
    ["M9", 385.400, 46.470],
    ["M9", 385.400, 48.070],
    ["M9", 385.400, 118.470],
    ["M9", 385.400, 120.070],
    ["M9", 385.400, 121.670],
    ["M9", 385.400, 123.270],
    ["M9", 385.400, 124.870],
    ["M9", 385.400, 126.470],
    ["M9", 385.400, 128.070],
    ["M9", 385.400, 129.670],
    ["M9", 385.400, 131.270],
    ["M9", 385.400, 132.870],
    ["M9", 385.400, 134.470],
    ["M9", 385.400, 204.870],
    ["M9", 385.400, 206.470],
    ["M9", 385.400, 208.070],
    ["M9", 385.400, 209.670],
    ["M9", 385.400, 211.270],
    ["M9", 385.400, 212.870],
    ["M9", 385.400, 214.470],
    ["M9", 385.400, 216.070],
    ["M9", 385.400, 217.670],
    ["M9", 385.400, 219.270],
    ["M9", 385.400, 220.870],
    ["M9", 385.400, 291.270],
    ["M9", 385.400, 292.870],
    ["M9", 385.400, 294.470],
    ["M9", 385.400, 296.070],
    ["M9", 385.400, 297.670],
    ["M9", 385.400, 299.270],
    ["M9", 385.400, 300.870],
    ["M9", 385.400, 302.470],
    ["M9", 385.400, 304.070],
    ["M9", 385.400, 305.670],
    ["M9", 385.400, 307.270],
    ["M9", 385.400, 377.670],
    ["M9", 385.400, 379.270],
    ["M9", 385.400, 380.870],
    ["M9", 385.400, 382.470],
    ["M9", 385.400, 384.070],
    ["M9", 385.400, 385.670],
    ["M9", 385.400, 387.270],
    ["M9", 385.400, 388.870],
    ["M9", 385.400, 390.470],
    ["M9", 385.400, 392.070],
    ["M9", 385.400, 393.670],
    ["M9", 385.400, 464.070],
    ["M9", 385.400, 465.670],
    ["M9", 385.400, 467.270],
    ["M9", 385.400, 468.870],
    ["M9", 385.400, 470.470],
    ["M9", 385.400, 472.070],
    ["M9", 385.400, 473.670],
    ["M9", 385.400, 475.270],
    ["M9", 385.400, 476.870],
    ["M9", 385.400, 478.470],
    ["M9", 385.400, 480.070],
    ["M9", 471.800, 32.070],
    ["M9", 471.800, 33.670],
    ["M9", 471.800, 35.270],
    ["M9", 471.800, 36.870],
    ["M9", 471.800, 38.470],
    ["M9", 471.800, 40.070],
    ["M9", 471.800, 41.670],
    ["M9", 471.800, 43.270],
    ["M9", 471.800, 44.870],
    ["M9", 471.800, 46.470],
    ["M9", 471.800, 48.070],
    ["M9", 471.800, 118.470],
    ["M9", 471.800, 120.070],
    ["M9", 471.800, 121.670],
    ["M9", 471.800, 123.270],
    ["M9", 471.800, 124.870],
    ["M9", 471.800, 126.470],
    ["M9", 471.800, 128.070],
    ["M9", 471.800, 129.670],
    ["M9", 471.800, 131.270],
    ["M9", 471.800, 132.870],
    ["M9", 471.800, 134.470],
    ["M9", 471.800, 204.870],
    ["M9", 471.800, 206.470],
    ["M9", 471.800, 208.070],
    ["M9", 471.800, 209.670],
    ["M9", 471.800, 211.270],
    ["M9", 471.800, 212.870],
    ["M9", 471.800, 214.470],
    ["M9", 471.800, 216.070],
    ["M9", 471.800, 217.670],
    ["M9", 471.800, 219.270],
    ["M9", 471.800, 220.870],
    ["M9", 471.800, 291.270],
    ["M9", 471.800, 292.870],
    ["M9", 471.800, 294.470],
    ["M9", 471.800, 296.070],
    ["M9", 471.800, 297.670],
    ["M9", 471.800, 299.270],
    ["M9", 471.800, 300.870],
    ["M9", 471.800, 302.470],
    ["M9", 471.800, 304.070],
    ["M9", 471.800, 305.670],
    ["M9", 471.800, 307.270],
    ["M9", 471.800, 377.670],
    ["M9", 471.800, 379.270],
    ["M9", 471.800, 380.870],
    ["M9", 471.800, 382.470],
    ["M9", 471.800, 384.070],
    ["M9", 471.800, 385.670],
    ["M9", 471.800, 387.270],
    ["M9", 471.800, 388.870],
    ["M9", 471.800, 390.470],
    ["M9", 471.800, 392.070],
    ["M9", 471.800, 393.670],
    ["M9", 471.800, 464.070],
    ["M9", 471.800, 465.670],
    ["M9", 471.800, 467.270],
    ["M9", 471.800, 468.870],
    ["M9", 471.800, 470.470],
    ["M9", 471.800, 472.070],
    ["M9", 471.800, 473.670],
    ["M9", 471.800, 475.270],
    ["M9", 471.800, 476.870],
    ["M9", 471.800, 478.470],
    ["M9", 471.800, 480.070],
    ["M9", 558.200, 32.070],
    ["M9", 558.200, 33.670],
    ["M9", 558.200, 35.270],
    ["M9", 558.200, 36.870],
    ["M9", 558.200, 38.470],
    ["M9", 558.200, 40.070],
    ["M9", 558.200, 41.670],
    ["M9", 558.200, 43.270],
    ["M9", 558.200, 44.870],
    ["M9", 558.200, 46.470],
    ["M9", 558.200, 48.070],
    ["M9", 558.200, 118.470],
    ["M9", 558.200, 120.070],
    ["M9", 558.200, 121.670],
    ["M9", 558.200, 123.270],
    ["M9", 558.200, 124.870],
    ["M9", 558.200, 126.470],
    ["M9", 558.200, 128.070],
    ["M9", 558.200, 129.670],
    ["M9", 558.200, 131.270],
    ["M9", 558.200, 132.870],
    ["M9", 558.200, 134.470],
    ["M9", 558.200, 204.870],
    ["M9", 558.200, 206.470],
    ["M9", 558.200, 208.070],
    ["M9", 558.200, 209.670],
    ["M9", 558.200, 211.270],
    ["M9", 558.200, 212.870],
    ["M9", 558.200, 214.470],
    ["M9", 558.200, 216.070],
    ["M9", 558.200, 217.670],
    ["M9", 558.200, 219.270],
    ["M9", 558.200, 220.870],
    ["M9", 558.200, 291.270],
    ["M9", 558.200, 292.870],
    ["M9", 558.200, 294.470],
    ["M9", 558.200, 296.070],
    ["M9", 558.200, 297.670],
    ["M9", 558.200, 299.270],
    ["M9", 558.200, 300.870],
    ["M9", 558.200, 302.470],
    ["M9", 558.200, 304.070],
    ["M9", 558.200, 305.670],
    ["M9", 558.200, 307.270],
    ["M9", 558.200, 377.670],
    ["M9", 558.200, 379.270],
    ["M9", 558.200, 380.870],
    ["M9", 558.200, 382.470],
    ["M9", 558.200, 384.070],
    ["M9", 558.200, 385.670],
    ["M9", 558.200, 387.270],
    ["M9", 558.200, 388.870],
    ["M9", 558.200, 390.470],
    ["M9", 558.200, 392.070],
    ["M9", 558.200, 393.670],
    ["M9", 558.200, 464.070],
    ["M9", 558.200, 465.670],
    ["M9", 558.200, 467.270],
    ["M9", 558.200, 468.870],
    ["M9", 558.200, 470.470],
    ["M9", 558.200, 472.070],
    ["M9", 558.200, 473.670],
    ["M9", 558.200, 475.270],
    ["M9", 558.200, 476.870],
    ["M9", 558.200, 478.470],
    ["M9", 558.200, 480.070],
    ["M9", 644.600, 32.070],
    ["M9", 644.600, 33.670],
    ["M9", 644.600, 35.270],
    ["M9", 644.600, 36.870],
    ["M9", 644.600, 38.470],
    ["M9", 644.600, 40.070],
    ["M9", 644.600, 41.670],
    ["M9", 644.600, 43.270],
    ["M9", 644.600, 44.870],
    ["M9", 644.600, 46.470],
    ["M9", 644.600, 48.070],
    ["M9", 644.600, 118.470],
    ["M9", 644.600, 120.070],
    ["M9", 644.600, 121.670],
    ["M9", 644.600, 123.270],
    ["M9", 644.600, 124.870],
    ["M9", 644.600, 126.470],
    ["M9", 644.600, 128.070],
    ["M9", 644.600, 129.670],
    ["M9", 644.600, 131.270],
    ["M9", 644.600, 132.870],
    ["M9", 644.600, 134.470],
    ["M9", 644.600, 204.870],
    ["M9", 644.600, 206.470],
    ["M9", 644.600, 208.070],
    ["M9", 644.600, 209.670],
    ["M9", 644.600, 211.270],
    ["M9", 644.600, 212.870],
    ["M9", 644.600, 214.470],
    ["M9", 644.600, 216.070],
    ["M9", 644.600, 217.670],
    ["M9", 644.600, 219.270],
    ["M9", 644.600, 220.870],
    ["M9", 644.600, 291.270],
    ["M9", 644.600, 292.870],
    ["M9", 644.600, 294.470],
    ["M9", 644.600, 296.070],
    ["M9", 644.600, 297.670],
    ["M9", 644.600, 299.270],
    ["M9", 644.600, 300.870],
    ["M9", 644.600, 302.470],
    ["M9", 644.600, 304.070],
    ["M9", 644.600, 305.670],
    ["M9", 644.600, 307.270],
    ["M9", 644.600, 377.670],
    ["M9", 644.600, 379.270],
    ["M9", 644.600, 380.870],
    ["M9", 644.600, 382.470],
    ["M9", 644.600, 384.070],
    ["M9", 644.600, 385.670],
    ["M9", 644.600, 387.270],
    ["M9", 644.600, 388.870],
    ["M9", 644.600, 390.470],
    ["M9", 644.600, 392.070],
    ["M9", 644.600, 393.670],
    ["M9", 644.600, 464.070],
    ["M9", 644.600, 465.670],
    ["M9", 644.600, 467.270],
    ["M9", 644.600, 468.870],
    ["M9", 644.600, 470.470],
    ["M9", 644.600, 472.070],
    ["M9", 644.600, 473.670],
    ["M9", 644.600, 475.270],
    ["M9", 644.600, 476.870],
    ["M9", 644.600, 478.470],
    ["M9", 644.600, 480.070],
    ["M9", 731.000, 32.070],
    ["M9", 731.000, 33.670],
    ["M9", 731.000, 35.270],
    ["M9", 731.000, 36.870],
    ["M9", 731.000, 38.470],
    ["M9", 731.000, 40.070],
    ["M9", 731.000, 41.670],
    ["M9", 731.000, 43.270],
    ["M9", 731.000, 44.870],
    ["M9", 731.000, 46.470],
    ["M9", 731.000, 48.070],
    ["M9", 731.000, 118.470],
    ["M9", 731.000, 120.070],
    ["M9", 731.000, 121.670],
    ["M9", 731.000, 123.270],
    ["M9", 731.000, 124.870],
    ["M9", 731.000, 126.470],
    ["M9", 731.000, 128.070],
    ["M9", 731.000, 129.670],
    ["M9", 731.000, 131.270],
    ["M9", 731.000, 132.870],
    ["M9", 731.000, 134.470],
    ["M9", 731.000, 204.870],
    ["M9", 731.000, 206.470],
    ["M9", 731.000, 208.070],
    ["M9", 731.000, 209.670],
    ["M9", 731.000, 211.270],
    ["M9", 731.000, 212.870],
    ["M9", 731.000, 214.470],
    ["M9", 731.000, 216.070],
    ["M9", 731.000, 217.670],
    ["M9", 731.000, 219.270],
    ["M9", 731.000, 220.870],
    ["M9", 731.000, 291.270],
    ["M9", 731.000, 292.870],
    ["M9", 731.000, 294.470],
    ["M9", 731.000, 296.070],
    ["M9", 731.000, 297.670],
    ["M9", 731.000, 299.270],
    ["M9", 731.000, 300.870],
    ["M9", 731.000, 302.470],
    ["M9", 731.000, 304.070],
    ["M9", 731.000, 305.670],
    ["M9", 731.000, 307.270],
    ["M9", 731.000, 377.670],
    ["M9", 731.000, 379.270],
    ["M9", 731.000, 380.870],
    ["M9", 731.000, 382.470],
    ["M9", 731.000, 384.070],
    ["M9", 731.000, 385.670],
    ["M9", 731.000, 387.270],
    ["M9", 731.000, 388.870],
    ["M9", 731.000, 390.470],
    ["M9", 731.000, 392.070],
    ["M9", 731.000, 393.670],
    ["M9", 731.000, 464.070],
    ["M9", 731.000, 465.670],
    ["M9", 731.000, 467.270],
    ["M9", 731.000, 468.870],
    ["M9", 731.000, 470.470],
    ["M9", 731.000, 472.070],
    ["M9", 731.000, 473.670],
    ["M9", 731.000, 475.270],
    ["M9", 731.000, 476.870],
    ["M9", 731.000, 478.470],
    ["M9", 731.000, 480.070],
    ["M9", 817.400, 32.070],
    ["M9", 817.400, 33.670],
    ["M9", 817.400, 35.270],
    ["M9", 817.400, 36.870],
    ["M9", 817.400, 38.470],
    ["M9", 817.400, 40.070],
    ["M9", 817.400, 41.670],
    ["M9", 817.400, 43.270],
    ["M9", 817.400, 44.870],
    ["M9", 817.400, 46.470],
    ["M9", 817.400, 48.070],
    ["M9", 817.400, 118.470],
    ["M9", 817.400, 120.070],
    ["M9", 817.400, 121.670],
    ["M9", 817.400, 123.270],
    ["M9", 817.400, 124.870],
    ["M9", 817.400, 126.470],
    ["M9", 817.400, 128.070],
    ["M9", 817.400, 129.670],
    ["M9", 817.400, 131.270],
    ["M9", 817.400, 132.870],
    ["M9", 817.400, 134.470],
    ["M9", 817.400, 204.870],
    ["M9", 817.400, 206.470],
    ["M9", 817.400, 208.070],
    ["M9", 817.400, 209.670],
    ["M9", 817.400, 211.270],
    ["M9", 817.400, 212.870],
    ["M9", 817.400, 214.470],
    ["M9", 817.400, 216.070],
    ["M9", 817.400, 217.670],
    ["M9", 817.400, 219.270],
    ["M9", 817.400, 220.870],
    ["M9", 817.400, 291.270],
    ["M9", 817.400, 292.870],
    ["M9", 817.400, 294.470],
    ["M9", 817.400, 296.070],
    ["M9", 817.400, 297.670],
    ["M9", 817.400, 299.270],
    ["M9", 817.400, 300.870],
    ["M9", 817.400, 302.470],
    ["M9", 817.400, 304.070],
    ["M9", 817.400, 305.670],
    ["M9", 817.400, 307.270],
    ["M9", 817.400, 377.670],
    ["M9", 817.400, 379.270],
    ["M9", 817.400, 380.870],
    ["M9", 817.400, 382.470],
    ["M9", 817.400, 384.070],
    ["M9", 817.400, 385.670],
    ["M9", 817.400, 387.270],
    ["M9", 817.400, 388.870],
    ["M9", 817.400, 390.470],
    ["M9", 817.400, 392.070],
    ["M9", 817.400, 393.670],
    ["M9", 817.400, 464.070],
    ["M9", 817.400, 465.670],
    ["M9", 817.400, 467.270],
    ["M9", 817.400, 468.870],
    ["M9", 817.400, 470.470],
    ["M9", 817.400, 472.070],
    ["M9", 817.400, 473.670],
    ["M9", 817.400, 475.270],
    ["M9", 817.400, 476.870],
    ["M9", 817.400, 478.470],
    ["M9", 817.400, 480.070],
]
sources.VSS = [
    ["M9", 34.400, 26.670],
    ["M9", 34.400, 28.270],
    ["M9", 34.400, 29.870],
    ["M9", 34.400, 31.470],
    ["M9", 34.400, 33.070],
    ["M9", 34.400, 34.670],
    ["M9", 34.400, 36.270],
    ["M9", 34.400, 37.870],
    ["M9", 34.400, 39.470],
    ["M9", 34.400, 41.070],
    ["M9", 34.400, 42.670],
    ["M9", 34.400, 113.070],
    ["M9", 34.400, 114.670],
    ["M9", 34.400, 116.270],
    ["M9", 34.400, 117.870],
    ["M9", 34.400, 119.470],
    ["M9", 34.400, 121.070],
    ["M9", 34.400, 122.670],
    ["M9", 34.400, 124.270],
    ["M9", 34.400, 125.870],
    ["M9", 34.400, 127.470],
    ["M9", 34.400, 129.070],
    ["M9", 34.400, 199.470],
    ["M9", 34.400, 201.070],
    ["M9", 34.400, 202.670],
    ["M9", 34.400, 204.270],
    ["M9", 34.400, 205.870],
    ["M9", 34.400, 207.470],
    ["M9", 34.400, 209.070],
    ["M9", 34.400, 210.670],
    ["M9", 34.400, 212.270],
    ["M9", 34.400, 213.870],
    ["M9", 34.400, 215.470],
    ["M9", 34.400, 285.870],
    ["M9", 34.400, 287.470],
    ["M9", 34.400, 289.070],
    ["M9", 34.400, 290.670],
    ["M9", 34.400, 292.270],
    ["M9", 34.400, 293.870],
    ["M9", 34.400, 295.470],
    ["M9", 34.400, 297.070],
    ["M9", 34.400, 298.670],
    ["M9", 34.400, 300.270],
    ["M9", 34.400, 301.870],
    ["M9", 34.400, 372.270],
    ["M9", 34.400, 373.870],
    ["M9", 34.400, 375.470],
    ["M9", 34.400, 377.070],
    ["M9", 34.400, 378.670],
    ["M9", 34.400, 380.270],
    ["M9", 34.400, 381.870],
    ["M9", 34.400, 383.470],
    ["M9", 34.400, 385.070],
    ["M9", 34.400, 386.670],
    ["M9", 34.400, 388.270],
    ["M9", 34.400, 458.670],
    ["M9", 34.400, 460.270],
    ["M9", 34.400, 461.870],
    ["M9", 34.400, 463.470],
    ["M9", 34.400, 465.070],
    ["M9", 34.400, 466.670],
    ["M9", 34.400, 468.270],
    ["M9", 34.400, 469.870],
    ["M9", 34.400, 471.470],
    ["M9", 34.400, 473.070],
    ["M9", 34.400, 474.670],
    ["M9", 120.800, 26.670],
    ["M9", 120.800, 28.270],
    ["M9", 120.800, 29.870],
    ["M9", 120.800, 31.470],
    ["M9", 120.800, 33.070],
    ["M9", 120.800, 34.670],
    ["M9", 120.800, 36.270],
    ["M9", 120.800, 37.870],
    ["M9", 120.800, 39.470],
    ["M9", 120.800, 41.070],
    ["M9", 120.800, 42.670],
    ["M9", 120.800, 113.070],
    ["M9", 120.800, 114.670],
    ["M9", 120.800, 116.270],
    ["M9", 120.800, 117.870],
    ["M9", 120.800, 119.470],
    ["M9", 120.800, 121.070],
    ["M9", 120.800, 122.670],
    ["M9", 120.800, 124.270],
    ["M9", 120.800, 125.870],
    ["M9", 120.800, 127.470],
    ["M9", 120.800, 129.070],
    ["M9", 120.800, 199.470],
    ["M9", 120.800, 201.070],
    ["M9", 120.800, 202.670],
    ["M9", 120.800, 204.270],
    ["M9", 120.800, 205.870],
    ["M9", 120.800, 207.470],
    ["M9", 120.800, 209.070],
    ["M9", 120.800, 210.670],
    ["M9", 120.800, 212.270],
    ["M9", 120.800, 213.870],
    ["M9", 120.800, 215.470],
    ["M9", 120.800, 285.870],
    ["M9", 120.800, 287.470],
    ["M9", 120.800, 289.070],
    ["M9", 120.800, 290.670],
    ["M9", 120.800, 292.270],
    ["M9", 120.800, 293.870],
    ["M9", 120.800, 295.470],
    ["M9", 120.800, 297.070],
    ["M9", 120.800, 298.670],
    ["M9", 120.800, 300.270],
    ["M9", 120.800, 301.870],
    ["M9", 120.800, 372.270],
    ["M9", 120.800, 373.870],
    ["M9", 120.800, 375.470],
    ["M9", 120.800, 377.070],
    ["M9", 120.800, 378.670],
    ["M9", 120.800, 380.270],
    ["M9", 120.800, 381.870],
    ["M9", 120.800, 383.470],
    ["M9", 120.800, 385.070],
    ["M9", 120.800, 386.670],
    ["M9", 120.800, 388.270],
    ["M9", 120.800, 458.670],
    ["M9", 120.800, 460.270],
    ["M9", 120.800, 461.870],
    ["M9", 120.800, 463.470],
    ["M9", 120.800, 465.070],
    ["M9", 120.800, 466.670],
    ["M9", 120.800, 468.270],
    ["M9", 120.800, 469.870],
    ["M9", 120.800, 471.470],
    ["M9", 120.800, 473.070],
    ["M9", 120.800, 474.670],
    ["M9", 207.200, 26.670],
    ["M9", 207.200, 28.270],
    ["M9", 207.200, 29.870],
    ["M9", 207.200, 31.470],
    ["M9", 207.200, 33.070],
    ["M9", 207.200, 34.670],
    ["M9", 207.200, 36.270],
    ["M9", 207.200, 37.870],
    ["M9", 207.200, 39.470],
    ["M9", 207.200, 41.070],
    ["M9", 207.200, 42.670],
    ["M9", 207.200, 113.070],
    ["M9", 207.200, 114.670],
    ["M9", 207.200, 116.270],
    ["M9", 207.200, 117.870],
    ["M9", 207.200, 119.470],
    ["M9", 207.200, 121.070],
    ["M9", 207.200, 122.670],
    ["M9", 207.200, 124.270],
    ["M9", 207.200, 125.870],
    ["M9", 207.200, 127.470],
    ["M9", 207.200, 129.070],
    ["M9", 207.200, 199.470],
    ["M9", 207.200, 201.070],
    ["M9", 207.200, 202.670],
    ["M9", 207.200, 204.270],
    ["M9", 207.200, 205.870],
    ["M9", 207.200, 207.470],
    ["M9", 207.200, 209.070],
    ["M9", 207.200, 210.670],
    ["M9", 207.200, 212.270],
    ["M9", 207.200, 213.870],
    ["M9", 207.200, 215.470],
    ["M9", 207.200, 285.870],
    ["M9", 207.200, 287.470],
    ["M9", 207.200, 289.070],
    ["M9", 207.200, 290.670],
    ["M9", 207.200, 292.270],
    ["M9", 207.200, 293.870],
    ["M9", 207.200, 295.470],
    ["M9", 207.200, 297.070],
    ["M9", 207.200, 298.670],
    ["M9", 207.200, 300.270],
    ["M9", 207.200, 301.870],
    ["M9", 207.200, 372.270],
    ["M9", 207.200, 373.870],
    ["M9", 207.200, 375.470],
    ["M9", 207.200, 377.070],
    ["M9", 207.200, 378.670],
    ["M9", 207.200, 380.270],
    ["M9", 207.200, 381.870],
    ["M9", 207.200, 383.470],
    ["M9", 207.200, 385.070],
    ["M9", 207.200, 386.670],
    ["M9", 207.200, 388.270],
    ["M9", 207.200, 458.670],
    ["M9", 207.200, 460.270],
    ["M9", 207.200, 461.870],
    ["M9", 207.200, 463.470],
    ["M9", 207.200, 465.070],
    ["M9", 207.200, 466.670],
    ["M9", 207.200, 468.270],
    ["M9", 207.200, 469.870],
    ["M9", 207.200, 471.470],
    ["M9", 207.200, 473.070],
    ["M9", 207.200, 474.670],
    ["M9", 293.600, 26.670],
    ["M9", 293.600, 28.270],
    ["M9", 293.600, 29.870],
    ["M9", 293.600, 31.470],
    ["M9", 293.600, 33.070],
    ["M9", 293.600, 34.670],
    ["M9", 293.600, 36.270],
    ["M9", 293.600, 37.870],
    ["M9", 293.600, 39.470],
    ["M9", 293.600, 41.070],
    ["M9", 293.600, 42.670],
    ["M9", 293.600, 113.070],
    ["M9", 293.600, 114.670],
    ["M9", 293.600, 116.270],
    ["M9", 293.600, 117.870],
    ["M9", 293.600, 119.470],
    ["M9", 293.600, 121.070],
    ["M9", 293.600, 122.670],
    ["M9", 293.600, 124.270],
    ["M9", 293.600, 125.870],
    ["M9", 293.600, 127.470],
    ["M9", 293.600, 129.070],
    ["M9", 293.600, 199.470],
    ["M9", 293.600, 201.070],
    ["M9", 293.600, 202.670],
    ["M9", 293.600, 204.270],
    ["M9", 293.600, 205.870],
    ["M9", 293.600, 207.470],
    ["M9", 293.600, 209.070],
    ["M9", 293.600, 210.670],
    ["M9", 293.600, 212.270],
    ["M9", 293.600, 213.870],
    ["M9", 293.600, 215.470],
    ["M9", 293.600, 285.870],
    ["M9", 293.600, 287.470],
    ["M9", 293.600, 289.070],
    ["M9", 293.600, 290.670],
    ["M9", 293.600, 292.270],
    ["M9", 293.600, 293.870],
    ["M9", 293.600, 295.470],
    ["M9", 293.600, 297.070],
    ["M9", 293.600, 298.670],
    ["M9", 293.600, 300.270],
    ["M9", 293.600, 301.870],
    ["M9", 293.600, 372.270],
    ["M9", 293.600, 373.870],
    ["M9", 293.600, 375.470],
    ["M9", 293.600, 377.070],
    ["M9", 293.600, 378.670],
    ["M9", 293.600, 380.270],
    ["M9", 293.600, 381.870],
    ["M9", 293.600, 383.470],
    ["M9", 293.600, 385.070],
    ["M9", 293.600, 386.670],
    ["M9", 293.600, 388.270],
    ["M9", 293.600, 458.670],
    ["M9", 293.600, 460.270],
    ["M9", 293.600, 461.870],
    ["M9", 293.600, 463.470],
    ["M9", 293.600, 465.070],
    ["M9", 293.600, 466.670],
    ["M9", 293.600, 468.270],
    ["M9", 293.600, 469.870],
    ["M9", 293.600, 471.470],
    ["M9", 293.600, 473.070],
    ["M9", 293.600, 474.670],
    ["M9", 380.000, 26.670],
    ["M9", 380.000, 28.270],
    ["M9", 380.000, 29.870],
    ["M9", 380.000, 31.470],
    ["M9", 380.000, 33.070],
    ["M9", 380.000, 34.670],
    ["M9", 380.000, 36.270],
    ["M9", 380.000, 37.870],
    ["M9", 380.000, 39.470],
    ["M9", 380.000, 41.070],
    ["M9", 380.000, 42.670],
    ["M9", 380.000, 113.070],
    ["M9", 380.000, 114.670],
    ["M9", 380.000, 116.270],
    ["M9", 380.000, 117.870],
    ["M9", 380.000, 119.470],
    ["M9", 380.000, 121.070],
    ["M9", 380.000, 122.670],
    ["M9", 380.000, 124.270],
    ["M9", 380.000, 125.870],
    ["M9", 380.000, 127.470],
    ["M9", 380.000, 129.070],
    ["M9", 380.000, 199.470],
    ["M9", 380.000, 201.070],
    ["M9", 380.000, 202.670],
    ["M9", 380.000, 204.270],
    ["M9", 380.000, 205.870],
    ["M9", 380.000, 207.470],
    ["M9", 380.000, 209.070],
    ["M9", 380.000, 210.670],
    ["M9", 380.000, 212.270],
    ["M9", 380.000, 213.870],
    ["M9", 380.000, 215.470],
    ["M9", 380.000, 285.870],
    ["M9", 380.000, 287.470],
    ["M9", 380.000, 289.070],
    ["M9", 380.000, 290.670],
    ["M9", 380.000, 292.270],
    ["M9", 380.000, 293.870],
    ["M9", 380.000, 295.470],
    ["M9", 380.000, 297.070],
    ["M9", 380.000, 298.670],
    ["M9", 380.000, 300.270],
    ["M9", 380.000, 301.870],
    ["M9", 380.000, 372.270],
    ["M9", 380.000, 373.870],
    ["M9", 380.000, 375.470],
    ["M9", 380.000, 377.070],
    ["M9", 380.000, 378.670],
    ["M9", 380.000, 380.270],
    ["M9", 380.000, 381.870],
    ["M9", 380.000, 383.470],
    ["M9", 380.000, 385.070],
    ["M9", 380.000, 386.670],
    ["M9", 380.000, 388.270],
    ["M9", 380.000, 458.670],
    ["M9", 380.000, 460.270],
    ["M9", 380.000, 461.870],
    ["M9", 380.000, 463.470],
    ["M9", 380.000, 465.070],
    ["M9", 380.000, 466.670],
    ["M9", 380.000, 468.270],
    ["M9", 380.000, 469.870],
    ["M9", 380.000, 471.470],
    ["M9", 380.000, 473.070],
    ["M9", 380.000, 474.670],
    ["M9", 466.400, 26.670],
    ["M9", 466.400, 28.270],
    ["M9", 466.400, 29.870],
    ["M9", 466.400, 31.470],
    ["M9", 466.400, 33.070],
    ["M9", 466.400, 34.670],
    ["M9", 466.400, 36.270],
    ["M9", 466.400, 37.870],
    ["M9", 466.400, 39.470],
    ["M9", 466.400, 41.070],
    ["M9", 466.400, 42.670],
    ["M9", 466.400, 113.070],
    ["M9", 466.400, 114.670],
    ["M9", 466.400, 116.270],
    ["M9", 466.400, 117.870],
    ["M9", 466.400, 119.470],
    ["M9", 466.400, 121.070],
    ["M9", 466.400, 122.670],
    ["M9", 466.400, 124.270],
    ["M9", 466.400, 125.870],
    ["M9", 466.400, 127.470],
    ["M9", 466.400, 129.070],
    ["M9", 466.400, 199.470],
    ["M9", 466.400, 201.070],
    ["M9", 466.400, 202.670],
    ["M9", 466.400, 204.270],
    ["M9", 466.400, 205.870],
    ["M9", 466.400, 207.470],
    ["M9", 466.400, 209.070],
    ["M9", 466.400, 210.670],
    ["M9", 466.400, 212.270],
    ["M9", 466.400, 213.870],
    ["M9", 466.400, 215.470],
    ["M9", 466.400, 285.870],
    ["M9", 466.400, 287.470],
    ["M9", 466.400, 289.070],
    ["M9", 466.400, 290.670],
    ["M9", 466.400, 292.270],
    ["M9", 466.400, 293.870],
    ["M9", 466.400, 295.470],
    ["M9", 466.400, 297.070],
    ["M9", 466.400, 298.670],
    ["M9", 466.400, 300.270],
    ["M9", 466.400, 301.870],
    ["M9", 466.400, 372.270],
    ["M9", 466.400, 373.870],
    ["M9", 466.400, 375.470],
    ["M9", 466.400, 377.070],
    ["M9", 466.400, 378.670],
    ["M9", 466.400, 380.270],
    ["M9", 466.400, 381.870],
    ["M9", 466.400, 383.470],
    ["M9", 466.400, 385.070],
    ["M9", 466.400, 386.670],
    ["M9", 466.400, 388.270],
    ["M9", 466.400, 458.670],
    ["M9", 466.400, 460.270],
    ["M9", 466.400, 461.870],
    ["M9", 466.400, 463.470],
    ["M9", 466.400, 465.070],
    ["M9", 466.400, 466.670],
    ["M9", 466.400, 468.270],
    ["M9", 466.400, 469.870],
    ["M9", 466.400, 471.470],
    ["M9", 466.400, 473.070],
    ["M9", 466.400, 474.670],
    ["M9", 552.800, 26.670],
    ["M9", 552.800, 28.270],
    ["M9", 552.800, 29.870],
    ["M9", 552.800, 31.470],
    ["M9", 552.800, 33.070],
    ["M9", 552.800, 34.670],
    ["M9", 552.800, 36.270],
    ["M9", 552.800, 37.870],
    ["M9", 552.800, 39.470],
    ["M9", 552.800, 41.070],
    ["M9", 552.800, 42.670],
    ["M9", 552.800, 113.070],
    ["M9", 552.800, 114.670],
    ["M9", 552.800, 116.270],
    ["M9", 552.800, 117.870],
    ["M9", 552.800, 119.470],
    ["M9", 552.800, 121.070],
    ["M9", 552.800, 122.670],
    ["M9", 552.800, 124.270],
    ["M9", 552.800, 125.870],
    ["M9", 552.800, 127.470],
    ["M9", 552.800, 129.070],
    ["M9", 552.800, 199.470],
    ["M9", 552.800, 201.070],
    ["M9", 552.800, 202.670],
    ["M9", 552.800, 204.270],
    ["M9", 552.800, 205.870],
    ["M9", 552.800, 207.470],
    ["M9", 552.800, 209.070],
    ["M9", 552.800, 210.670],
    ["M9", 552.800, 212.270],
    ["M9", 552.800, 213.870],
    ["M9", 552.800, 215.470],
    ["M9", 552.800, 285.870],
    ["M9", 552.800, 287.470],
    ["M9", 552.800, 289.070],
    ["M9", 552.800, 290.670],
    ["M9", 552.800, 292.270],
    ["M9", 552.800, 293.870],
    ["M9", 552.800, 295.470],
    ["M9", 552.800, 297.070],
    ["M9", 552.800, 298.670],
    ["M9", 552.800, 300.270],
    ["M9", 552.800, 301.870],
    ["M9", 552.800, 372.270],
    ["M9", 552.800, 373.870],
    ["M9", 552.800, 375.470],
    ["M9", 552.800, 377.070],
    ["M9", 552.800, 378.670],
    ["M9", 552.800, 380.270],
    ["M9", 552.800, 381.870],
    ["M9", 552.800, 383.470],
    ["M9", 552.800, 385.070],
    ["M9", 552.800, 386.670],
    ["M9", 552.800, 388.270],
    ["M9", 552.800, 458.670],
    ["M9", 552.800, 460.270],
    ["M9", 552.800, 461.870],
    ["M9", 552.800, 463.470],
    ["M9", 552.800, 465.070],
    ["M9", 552.800, 466.670],
    ["M9", 552.800, 468.270],
    ["M9", 552.800, 469.870],
    ["M9", 552.800, 471.470],
    ["M9", 552.800, 473.070],
    ["M9", 552.800, 474.670],
    ["M9", 639.200, 26.670],
    ["M9", 639.200, 28.270],
    ["M9", 639.200, 29.870],
    ["M9", 639.200, 31.470],
    ["M9", 639.200, 33.070],
    ["M9", 639.200, 34.670],
    ["M9", 639.200, 36.270],
    ["M9", 639.200, 37.870],
    ["M9", 639.200, 39.470],
    ["M9", 639.200, 41.070],
    ["M9", 639.200, 42.670],
    ["M9", 639.200, 113.070],
    ["M9", 639.200, 114.670],
    ["M9", 639.200, 116.270],
    ["M9", 639.200, 117.870],
    ["M9", 639.200, 119.470],
    ["M9", 639.200, 121.070],
    ["M9", 639.200, 122.670],
    ["M9", 639.200, 124.270],
    ["M9", 639.200, 125.870],
    ["M9", 639.200, 127.470],
    ["M9", 639.200, 129.070],
    ["M9", 639.200, 199.470],
    ["M9", 639.200, 201.070],
    ["M9", 639.200, 202.670],
    ["M9", 639.200, 204.270],
    ["M9", 639.200, 205.870],
    ["M9", 639.200, 207.470],
    ["M9", 639.200, 209.070],
    ["M9", 639.200, 210.670],
    ["M9", 639.200, 212.270],
    ["M9", 639.200, 213.870],
    ["M9", 639.200, 215.470],
    ["M9", 639.200, 285.870],
    ["M9", 639.200, 287.470],
    ["M9", 639.200, 289.070],
    ["M9", 639.200, 290.670],
    ["M9", 639.200, 292.270],
    ["M9", 639.200, 293.870],
    ["M9", 639.200, 295.470],
    ["M9", 639.200, 297.070],
    ["M9", 639.200, 298.670],
    ["M9", 639.200, 300.270],
    ["M9", 639.200, 301.870],
    ["M9", 639.200, 372.270],
    ["M9", 639.200, 373.870],
    ["M9", 639.200, 375.470],
    ["M9", 639.200, 377.070],
    ["M9", 639.200, 378.670],
    ["M9", 639.200, 380.270],
    ["M9", 639.200, 381.870],
    ["M9", 639.200, 383.470],
    ["M9", 639.200, 385.070],
    ["M9", 639.200, 386.670],
    ["M9", 639.200, 388.270],
    ["M9", 639.200, 458.670],
    ["M9", 639.200, 460.270],
    ["M9", 639.200, 461.870],
    ["M9", 639.200, 463.470],
    ["M9", 639.200, 465.070],
    ["M9", 639.200, 466.670],
    ["M9", 639.200, 468.270],
    ["M9", 639.200, 469.870],
    ["M9", 639.200, 471.470],
    ["M9", 639.200, 473.070],
    ["M9", 639.200, 474.670],
    ["M9", 725.600, 26.670],
    ["M9", 725.600, 28.270],
    ["M9", 725.600, 29.870],
    ["M9", 725.600, 31.470],
    ["M9", 725.600, 33.070],
    ["M9", 725.600, 34.670],
    ["M9", 725.600, 36.270],
    ["M9", 725.600, 37.870],
    ["M9", 725.600, 39.470],
    ["M9", 725.600, 41.070],
    ["M9", 725.600, 42.670],
    ["M9", 725.600, 113.070],
    ["M9", 725.600, 114.670],
    ["M9", 725.600, 116.270],
    ["M9", 725.600, 117.870],
    ["M9", 725.600, 119.470],
    ["M9", 725.600, 121.070],
    ["M9", 725.600, 122.670],
    ["M9", 725.600, 124.270],
    ["M9", 725.600, 125.870],
    ["M9", 725.600, 127.470],
    ["M9", 725.600, 129.070],
    ["M9", 725.600, 199.470],
    ["M9", 725.600, 201.070],
    ["M9", 725.600, 202.670],
    ["M9", 725.600, 204.270],
    ["M9", 725.600, 205.870],
    ["M9", 725.600, 207.470],
    ["M9", 725.600, 209.070],
    ["M9", 725.600, 210.670],
    ["M9", 725.600, 212.270],
    ["M9", 725.600, 213.870],
    ["M9", 725.600, 215.470],
    ["M9", 725.600, 285.870],
    ["M9", 725.600, 287.470],
    ["M9", 725.600, 289.070],
    ["M9", 725.600, 290.670],
    ["M9", 725.600, 292.270],
    ["M9", 725.600, 293.870],
    ["M9", 725.600, 295.470],
    ["M9", 725.600, 297.070],
    ["M9", 725.600, 298.670],
    ["M9", 725.600, 300.270],
    ["M9", 725.600, 301.870],
    ["M9", 725.600, 372.270],
    ["M9", 725.600, 373.870],
    ["M9", 725.600, 375.470],
    ["M9", 725.600, 377.070],
    ["M9", 725.600, 378.670],
    ["M9", 725.600, 380.270],
    ["M9", 725.600, 381.870],
    ["M9", 725.600, 383.470],
    ["M9", 725.600, 385.070],
    ["M9", 725.600, 386.670],
    ["M9", 725.600, 388.270],
    ["M9", 725.600, 458.670],
    ["M9", 725.600, 460.270],
    ["M9", 725.600, 461.870],
    ["M9", 725.600, 463.470],
    ["M9", 725.600, 465.070],
    ["M9", 725.600, 466.670],
    ["M9", 725.600, 468.270],
    ["M9", 725.600, 469.870],
    ["M9", 725.600, 471.470],
    ["M9", 725.600, 473.070],
    ["M9", 725.600, 474.670],
    ["M9", 812.000, 26.670],
    ["M9", 812.000, 28.270],
    ["M9", 812.000, 29.870],
    ["M9", 812.000, 31.470],
    ["M9", 812.000, 33.070],
    ["M9", 812.000, 34.670],
    ["M9", 812.000, 36.270],
    ["M9", 812.000, 37.870],
    ["M9", 812.000, 39.470],
    ["M9", 812.000, 41.070],
    ["M9", 812.000, 42.670],
    ["M9", 812.000, 113.070],
    ["M9", 812.000, 114.670],
    ["M9", 812.000, 116.270],
    ["M9", 812.000, 117.870],
    ["M9", 812.000, 119.470],
    ["M9", 812.000, 121.070],
    ["M9", 812.000, 122.670],
    ["M9", 812.000, 124.270],
    ["M9", 812.000, 125.870],
    ["M9", 812.000, 127.470],
    ["M9", 812.000, 129.070],
    ["M9", 812.000, 199.470],
    ["M9", 812.000, 201.070],
    ["M9", 812.000, 202.670],
    ["M9", 812.000, 204.270],
    ["M9", 812.000, 205.870],
    ["M9", 812.000, 207.470],
    ["M9", 812.000, 209.070],
    ["M9", 812.000, 210.670],
    ["M9", 812.000, 212.270],
    ["M9", 812.000, 213.870],
    ["M9", 812.000, 215.470],
    ["M9", 812.000, 285.870],
    ["M9", 812.000, 287.470],
    ["M9", 812.000, 289.070],
    ["M9", 812.000, 290.670],
    ["M9", 812.000, 292.270],
    ["M9", 812.000, 293.870],
    ["M9", 812.000, 295.470],
    ["M9", 812.000, 297.070],
    ["M9", 812.000, 298.670],
    ["M9", 812.000, 300.270],
    ["M9", 812.000, 301.870],
    ["M9", 812.000, 372.270],
    ["M9", 812.000, 373.870],
    ["M9", 812.000, 375.470],
    ["M9", 812.000, 377.070],
    ["M9", 812.000, 378.670],
    ["M9", 812.000, 380.270],
    ["M9", 812.000, 381.870],
    ["M9", 812.000, 383.470],
    ["M9", 812.000, 385.070],
    ["M9", 812.000, 386.670],
    ["M9", 812.000, 388.270],
    ["M9", 812.000, 458.670],
    ["M9", 812.000, 460.270],
    ["M9", 812.000, 461.870],
    ["M9", 812.000, 463.470],
    ["M9", 812.000, 465.070],
    ["M9", 812.000, 466.670],
    ["M9", 812.000, 468.270],
    ["M9", 812.000, 469.870],
    ["M9", 812.000, 471.470],
    ["M9", 812.000, 473.070],
    ["M9", 812.000, 474.670],
]
