# ============================================================================
# bf_tile.power.toml   Supply feed points of the tile
# ============================================================================

# Written by scripts/power_sources.py from the straps of the databases.
# Crossings of the top's TopMetal1 straps with the Metal5 straps of u_tile2.
[power]
sources.VDD = [["Metal5", 76.620, 54.180], ["Metal5", 76.620, 104.580], ["Metal5", 76.620, 154.980], ["Metal5", 76.620, 205.380], ["Metal5", 76.620, 255.780], ["Metal5", 76.620, 306.180], ["Metal5", 76.620, 356.580], ["Metal5", 76.620, 406.980], ["Metal5", 76.620, 457.380], ["Metal5", 76.620, 507.780], ["Metal5", 76.620, 558.180], ["Metal5", 76.620, 608.580], ["Metal5", 152.220, 54.180], ["Metal5", 152.220, 104.580], ["Metal5", 152.220, 154.980], ["Metal5", 152.220, 205.380], ["Metal5", 152.220, 255.780], ["Metal5", 152.220, 306.180], ["Metal5", 152.220, 356.580], ["Metal5", 152.220, 406.980], ["Metal5", 152.220, 457.380], ["Metal5", 152.220, 507.780], ["Metal5", 152.220, 558.180], ["Metal5", 152.220, 608.580], ["Metal5", 227.820, 54.180], ["Metal5", 227.820, 104.580], ["Metal5", 227.820, 154.980], ["Metal5", 227.820, 205.380], ["Metal5", 227.820, 255.780], ["Metal5", 227.820, 306.180], ["Metal5", 227.820, 356.580], ["Metal5", 227.820, 406.980], ["Metal5", 227.820, 457.380], ["Metal5", 227.820, 507.780], ["Metal5", 227.820, 558.180], ["Metal5", 227.820, 608.580], ["Metal5", 303.420, 54.180], ["Metal5", 303.420, 104.580], ["Metal5", 303.420, 154.980], ["Metal5", 303.420, 205.380], ["Metal5", 303.420, 255.780], ["Metal5", 303.420, 306.180], ["Metal5", 303.420, 356.580], ["Metal5", 303.420, 406.980], ["Metal5", 303.420, 457.380], ["Metal5", 303.420, 507.780], ["Metal5", 303.420, 558.180], ["Metal5", 303.420, 608.580], ["Metal5", 379.020, 54.180], ["Metal5", 379.020, 104.580], ["Metal5", 379.020, 154.980], ["Metal5", 379.020, 205.380], ["Metal5", 379.020, 255.780], ["Metal5", 379.020, 306.180], ["Metal5", 379.020, 356.580], ["Metal5", 379.020, 406.980], ["Metal5", 379.020, 457.380], ["Metal5", 379.020, 507.780], ["Metal5", 379.020, 558.180], ["Metal5", 379.020, 608.580], ["Metal5", 454.620, 54.180], ["Metal5", 454.620, 104.580], ["Metal5", 454.620, 154.980], ["Metal5", 454.620, 205.380], ["Metal5", 454.620, 255.780], ["Metal5", 454.620, 306.180], ["Metal5", 454.620, 356.580], ["Metal5", 454.620, 406.980], ["Metal5", 454.620, 457.380], ["Metal5", 454.620, 507.780], ["Metal5", 454.620, 558.180], ["Metal5", 454.620, 608.580], ["Metal5", 530.220, 54.180], ["Metal5", 530.220, 104.580], ["Metal5", 530.220, 154.980], ["Metal5", 530.220, 205.380], ["Metal5", 530.220, 255.780], ["Metal5", 530.220, 306.180], ["Metal5", 530.220, 356.580], ["Metal5", 530.220, 406.980], ["Metal5", 530.220, 457.380], ["Metal5", 530.220, 507.780], ["Metal5", 530.220, 558.180], ["Metal5", 530.220, 608.580]]
sources.VSS = [["Metal5", 38.820, 28.980], ["Metal5", 38.820, 79.380], ["Metal5", 38.820, 129.780], ["Metal5", 38.820, 180.180], ["Metal5", 38.820, 230.580], ["Metal5", 38.820, 280.980], ["Metal5", 38.820, 331.380], ["Metal5", 38.820, 381.780], ["Metal5", 38.820, 432.180], ["Metal5", 38.820, 482.580], ["Metal5", 38.820, 532.980], ["Metal5", 38.820, 583.380], ["Metal5", 114.420, 28.980], ["Metal5", 114.420, 79.380], ["Metal5", 114.420, 129.780], ["Metal5", 114.420, 180.180], ["Metal5", 114.420, 230.580], ["Metal5", 114.420, 280.980], ["Metal5", 114.420, 331.380], ["Metal5", 114.420, 381.780], ["Metal5", 114.420, 432.180], ["Metal5", 114.420, 482.580], ["Metal5", 114.420, 532.980], ["Metal5", 114.420, 583.380], ["Metal5", 190.020, 28.980], ["Metal5", 190.020, 79.380], ["Metal5", 190.020, 129.780], ["Metal5", 190.020, 180.180], ["Metal5", 190.020, 230.580], ["Metal5", 190.020, 280.980], ["Metal5", 190.020, 331.380], ["Metal5", 190.020, 381.780], ["Metal5", 190.020, 432.180], ["Metal5", 190.020, 482.580], ["Metal5", 190.020, 532.980], ["Metal5", 190.020, 583.380], ["Metal5", 265.620, 28.980], ["Metal5", 265.620, 79.380], ["Metal5", 265.620, 129.780], ["Metal5", 265.620, 180.180], ["Metal5", 265.620, 230.580], ["Metal5", 265.620, 280.980], ["Metal5", 265.620, 331.380], ["Metal5", 265.620, 381.780], ["Metal5", 265.620, 432.180], ["Metal5", 265.620, 482.580], ["Metal5", 265.620, 532.980], ["Metal5", 265.620, 583.380], ["Metal5", 341.220, 28.980], ["Metal5", 341.220, 79.380], ["Metal5", 341.220, 129.780], ["Metal5", 341.220, 180.180], ["Metal5", 341.220, 230.580], ["Metal5", 341.220, 280.980], ["Metal5", 341.220, 331.380], ["Metal5", 341.220, 381.780], ["Metal5", 341.220, 432.180], ["Metal5", 341.220, 482.580], ["Metal5", 341.220, 532.980], ["Metal5", 341.220, 583.380], ["Metal5", 416.820, 28.980], ["Metal5", 416.820, 79.380], ["Metal5", 416.820, 129.780], ["Metal5", 416.820, 180.180], ["Metal5", 416.820, 230.580], ["Metal5", 416.820, 280.980], ["Metal5", 416.820, 331.380], ["Metal5", 416.820, 381.780], ["Metal5", 416.820, 432.180], ["Metal5", 416.820, 482.580], ["Metal5", 416.820, 532.980], ["Metal5", 416.820, 583.380], ["Metal5", 492.420, 28.980], ["Metal5", 492.420, 79.380], ["Metal5", 492.420, 129.780], ["Metal5", 492.420, 180.180], ["Metal5", 492.420, 230.580], ["Metal5", 492.420, 280.980], ["Metal5", 492.420, 331.380], ["Metal5", 492.420, 381.780], ["Metal5", 492.420, 432.180], ["Metal5", 492.420, 482.580], ["Metal5", 492.420, 532.980], ["Metal5", 492.420, 583.380], ["Metal5", 568.020, 28.980], ["Metal5", 568.020, 79.380], ["Metal5", 568.020, 129.780], ["Metal5", 568.020, 180.180], ["Metal5", 568.020, 230.580], ["Metal5", 568.020, 280.980], ["Metal5", 568.020, 331.380], ["Metal5", 568.020, 381.780], ["Metal5", 568.020, 432.180], ["Metal5", 568.020, 482.580], ["Metal5", 568.020, 532.980], ["Metal5", 568.020, 583.380]]
