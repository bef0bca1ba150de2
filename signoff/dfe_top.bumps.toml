# dfe_top bumps from the power grid, written by make bumps-top
[power]
sources.VDD = [
    ["M9", 17.000, 2.885],
    ["M9", 17.000, 6.885],
    ["M9", 17.000, 10.885],
    ["M9", 17.000, 14.885],
    ["M9", 97.000, 2.885],
    ["M9", 97.000, 6.885],
    ["M9", 97.000, 10.885],
    ["M9", 97.000, 14.885],
    ["M9", 177.000, 2.885],
    ["M9", 177.000, 6.885],
    ["M9", 177.000, 10.885],
    ["M9", 177.000, 14.885],
    ["M9", 257.000, 2.885],
    ["M9", 257.000, 6.885],
    ["M9", 257.000, 10.885],
    ["M9", 257.000, 14.885],
    ["M9", 337.000, 2.885],
    ["M9", 337.000, 6.885],
    ["M9", 337.000, 10.885],
    ["M9", 337.000, 14.885],
    ["M9", 417.000, 2.885],
    ["M9", 417.000, 6.885],
    ["M9", 417.000, 10.885],
    ["M9", 417.000, 14.885],
    ["M9", 57.000, 42.885],
    ["M9", 57.000, 46.885],
    ["M9", 57.000, 50.885],
    ["M9", 57.000, 54.885],
    ["M9", 137.000, 42.885],
    ["M9", 137.000, 46.885],
    ["M9", 137.000, 50.885],
    ["M9", 137.000, 54.885],
    ["M9", 217.000, 42.885],
    ["M9", 217.000, 46.885],
    ["M9", 217.000, 50.885],
    ["M9", 217.000, 54.885],
    ["M9", 297.000, 42.885],
    ["M9", 297.000, 46.885],
    ["M9", 297.000, 50.885],
    ["M9", 297.000, 54.885],
    ["M9", 377.000, 42.885],
    ["M9", 377.000, 46.885],
    ["M9", 377.000, 50.885],
    ["M9", 377.000, 54.885],
    ["M9", 457.000, 42.885],
    ["M9", 457.000, 46.885],
    ["M9", 457.000, 50.885],
    ["M9", 457.000, 54.885],
    ["M9", 17.000, 82.885],
    ["M9", 17.000, 86.885],
    ["M9", 17.000, 90.885],
    ["M9", 17.000, 94.885],
    ["M9", 97.000, 82.885],
    ["M9", 97.000, 86.885],
    ["M9", 97.000, 90.885],
    ["M9", 97.000, 94.885],
    ["M9", 177.000, 82.885],
    ["M9", 177.000, 86.885],
    ["M9", 177.000, 90.885],
    ["M9", 177.000, 94.885],
    ["M9", 257.000, 82.885],
    ["M9", 257.000, 86.885],
    ["M9", 257.000, 90.885],
    ["M9", 257.000, 94.885],
    ["M9", 337.000, 82.885],
    ["M9", 337.000, 86.885],
    ["M9", 337.000, 90.885],
    ["M9", 337.000, 94.885],
    ["M9", 417.000, 82.885],
    ["M9", 417.000, 86.885],
    ["M9", 417.000, 90.885],
    ["M9", 417.000, 94.885],
    ["M9", 57.000, 122.885],
    ["M9", 57.000, 126.885],
    ["M9", 57.000, 130.885],
    ["M9", 57.000, 134.885],
    ["M9", 137.000, 122.885],
    ["M9", 137.000, 126.885],
    ["M9", 137.000, 130.885],
    ["M9", 137.000, 134.885],
    ["M9", 217.000, 122.885],
    ["M9", 217.000, 126.885],
    ["M9", 217.000, 130.885],
    ["M9", 217.000, 134.885],
    ["M9", 297.000, 122.885],
    ["M9", 297.000, 126.885],
    ["M9", 297.000, 130.885],
    ["M9", 297.000, 134.885],
    ["M9", 377.000, 122.885],
    ["M9", 377.000, 126.885],
    ["M9", 377.000, 130.885],
    ["M9", 377.000, 134.885],
    ["M9", 457.000, 122.885],
    ["M9", 457.000, 126.885],
    ["M9", 457.000, 130.885],
    ["M9", 457.000, 134.885],
    ["M9", 17.000, 162.885],
    ["M9", 17.000, 166.885],
    ["M9", 17.000, 170.885],
    ["M9", 17.000, 174.885],
    ["M9", 97.000, 162.885],
    ["M9", 97.000, 166.885],
    ["M9", 97.000, 170.885],
    ["M9", 97.000, 174.885],
    ["M9", 177.000, 162.885],
    ["M9", 177.000, 166.885],
    ["M9", 177.000, 170.885],
    ["M9", 177.000, 174.885],
    ["M9", 257.000, 162.885],
    ["M9", 257.000, 166.885],
    ["M9", 257.000, 170.885],
    ["M9", 257.000, 174.885],
    ["M9", 337.000, 162.885],
    ["M9", 337.000, 166.885],
    ["M9", 337.000, 170.885],
    ["M9", 337.000, 174.885],
    ["M9", 417.000, 162.885],
    ["M9", 417.000, 166.885],
    ["M9", 417.000, 170.885],
    ["M9", 417.000, 174.885],
    ["M9", 57.000, 202.885],
    ["M9", 57.000, 206.885],
    ["M9", 57.000, 210.885],
    ["M9", 57.000, 214.885],
    ["M9", 137.000, 202.885],
    ["M9", 137.000, 206.885],
    ["M9", 137.000, 210.885],
    ["M9", 137.000, 214.885],
    ["M9", 217.000, 202.885],
    ["M9", 217.000, 206.885],
    ["M9", 217.000, 210.885],
    ["M9", 217.000, 214.885],
    ["M9", 297.000, 202.885],
    ["M9", 297.000, 206.885],
    ["M9", 297.000, 210.885],
    ["M9", 297.000, 214.885],
    ["M9", 377.000, 202.885],
    ["M9", 377.000, 206.885],
    ["M9", 377.000, 210.885],
    ["M9", 377.000, 214.885],
    ["M9", 457.000, 202.885],
    ["M9", 457.000, 206.885],
    ["M9", 457.000, 210.885],
    ["M9", 457.000, 214.885],
    ["M9", 17.000, 242.885],
    ["M9", 17.000, 246.885],
    ["M9", 17.000, 250.885],
    ["M9", 17.000, 254.885],
    ["M9", 97.000, 242.885],
    ["M9", 97.000, 246.885],
    ["M9", 97.000, 250.885],
    ["M9", 97.000, 254.885],
    ["M9", 177.000, 242.885],
    ["M9", 177.000, 246.885],
    ["M9", 177.000, 250.885],
    ["M9", 177.000, 254.885],
    ["M9", 257.000, 242.885],
    ["M9", 257.000, 246.885],
    ["M9", 257.000, 250.885],
    ["M9", 257.000, 254.885],
    ["M9", 337.000, 242.885],
    ["M9", 337.000, 246.885],
    ["M9", 337.000, 250.885],
    ["M9", 337.000, 254.885],
    ["M9", 417.000, 242.885],
    ["M9", 417.000, 246.885],
    ["M9", 417.000, 250.885],
    ["M9", 417.000, 254.885],
    ["M9", 57.000, 282.885],
    ["M9", 57.000, 286.885],
    ["M9", 57.000, 290.885],
    ["M9", 57.000, 294.885],
    ["M9", 137.000, 282.885],
    ["M9", 137.000, 286.885],
    ["M9", 137.000, 290.885],
    ["M9", 137.000, 294.885],
    ["M9", 217.000, 282.885],
    ["M9", 217.000, 286.885],
    ["M9", 217.000, 290.885],
    ["M9", 217.000, 294.885],
    ["M9", 297.000, 282.885],
    ["M9", 297.000, 286.885],
    ["M9", 297.000, 290.885],
    ["M9", 297.000, 294.885],
    ["M9", 377.000, 282.885],
    ["M9", 377.000, 286.885],
    ["M9", 377.000, 290.885],
    ["M9", 377.000, 294.885],
    ["M9", 457.000, 282.885],
    ["M9", 457.000, 286.885],
    ["M9", 457.000, 290.885],
    ["M9", 457.000, 294.885],
    ["M9", 17.000, 322.885],
    ["M9", 17.000, 326.885],
    ["M9", 17.000, 330.885],
    ["M9", 17.000, 334.885],
    ["M9", 97.000, 322.885],
    ["M9", 97.000, 326.885],
    ["M9", 97.000, 330.885],
    ["M9", 97.000, 334.885],
    ["M9", 177.000, 322.885],
    ["M9", 177.000, 326.885],
    ["M9", 177.000, 330.885],
    ["M9", 177.000, 334.885],
    ["M9", 257.000, 322.885],
    ["M9", 257.000, 326.885],
    ["M9", 257.000, 330.885],
    ["M9", 257.000, 334.885],
    ["M9", 337.000, 322.885],
    ["M9", 337.000, 326.885],
    ["M9", 337.000, 330.885],
    ["M9", 337.000, 334.885],
    ["M9", 417.000, 322.885],
    ["M9", 417.000, 326.885],
    ["M9", 417.000, 330.885],
    ["M9", 417.000, 334.885],
]
sources.VSS = [
    ["M9", 52.000, 2.885],
    ["M9", 52.000, 6.885],
    ["M9", 52.000, 10.885],
    ["M9", 52.000, 14.885],
    ["M9", 62.000, 2.885],
    ["M9", 62.000, 6.885],
    ["M9", 62.000, 10.885],
    ["M9", 62.000, 14.885],
    ["M9", 132.000, 2.885],
    ["M9", 132.000, 6.885],
    ["M9", 132.000, 10.885],
    ["M9", 132.000, 14.885],
    ["M9", 142.000, 2.885],
    ["M9", 142.000, 6.885],
    ["M9", 142.000, 10.885],
    ["M9", 142.000, 14.885],
    ["M9", 212.000, 2.885],
    ["M9", 212.000, 6.885],
    ["M9", 212.000, 10.885],
    ["M9", 212.000, 14.885],
    ["M9", 222.000, 2.885],
    ["M9", 222.000, 6.885],
    ["M9", 222.000, 10.885],
    ["M9", 222.000, 14.885],
    ["M9", 292.000, 2.885],
    ["M9", 292.000, 6.885],
    ["M9", 292.000, 10.885],
    ["M9", 292.000, 14.885],
    ["M9", 302.000, 2.885],
    ["M9", 302.000, 6.885],
    ["M9", 302.000, 10.885],
    ["M9", 302.000, 14.885],
    ["M9", 372.000, 2.885],
    ["M9", 372.000, 6.885],
    ["M9", 372.000, 10.885],
    ["M9", 372.000, 14.885],
    ["M9", 382.000, 2.885],
    ["M9", 382.000, 6.885],
    ["M9", 382.000, 10.885],
    ["M9", 382.000, 14.885],
    ["M9", 452.000, 2.885],
    ["M9", 452.000, 6.885],
    ["M9", 452.000, 10.885],
    ["M9", 452.000, 14.885],
    ["M9", 462.000, 2.885],
    ["M9", 462.000, 6.885],
    ["M9", 462.000, 10.885],
    ["M9", 462.000, 14.885],
    ["M9", 12.000, 42.885],
    ["M9", 12.000, 46.885],
    ["M9", 12.000, 50.885],
    ["M9", 12.000, 54.885],
    ["M9", 22.000, 42.885],
    ["M9", 22.000, 46.885],
    ["M9", 22.000, 50.885],
    ["M9", 22.000, 54.885],
    ["M9", 102.000, 42.885],
    ["M9", 102.000, 46.885],
    ["M9", 102.000, 50.885],
    ["M9", 102.000, 54.885],
    ["M9", 92.000, 42.885],
    ["M9", 92.000, 46.885],
    ["M9", 92.000, 50.885],
    ["M9", 92.000, 54.885],
    ["M9", 172.000, 42.885],
    ["M9", 172.000, 46.885],
    ["M9", 172.000, 50.885],
    ["M9", 172.000, 54.885],
    ["M9", 182.000, 42.885],
    ["M9", 182.000, 46.885],
    ["M9", 182.000, 50.885],
    ["M9", 182.000, 54.885],
    ["M9", 252.000, 42.885],
    ["M9", 252.000, 46.885],
    ["M9", 252.000, 50.885],
    ["M9", 252.000, 54.885],
    ["M9", 262.000, 42.885],
    ["M9", 262.000, 46.885],
    ["M9", 262.000, 50.885],
    ["M9", 262.000, 54.885],
    ["M9", 332.000, 42.885],
    ["M9", 332.000, 46.885],
    ["M9", 332.000, 50.885],
    ["M9", 332.000, 54.885],
    ["M9", 342.000, 42.885],
    ["M9", 342.000, 46.885],
    ["M9", 342.000, 50.885],
    ["M9", 342.000, 54.885],
    ["M9", 412.000, 42.885],
    ["M9", 412.000, 46.885],
    ["M9", 412.000, 50.885],
    ["M9", 412.000, 54.885],
    ["M9", 422.000, 42.885],
    ["M9", 422.000, 46.885],
    ["M9", 422.000, 50.885],
    ["M9", 422.000, 54.885],
    ["M9", 52.000, 82.885],
    ["M9", 52.000, 86.885],
    ["M9", 52.000, 90.885],
    ["M9", 52.000, 94.885],
    ["M9", 62.000, 82.885],
    ["M9", 62.000, 86.885],
    ["M9", 62.000, 90.885],
    ["M9", 62.000, 94.885],
    ["M9", 132.000, 82.885],
    ["M9", 132.000, 86.885],
    ["M9", 132.000, 90.885],
    ["M9", 132.000, 94.885],
    ["M9", 142.000, 82.885],
    ["M9", 142.000, 86.885],
    ["M9", 142.000, 90.885],
    ["M9", 142.000, 94.885],
    ["M9", 212.000, 82.885],
    ["M9", 212.000, 86.885],
    ["M9", 212.000, 90.885],
    ["M9", 212.000, 94.885],
    ["M9", 222.000, 82.885],
    ["M9", 222.000, 86.885],
    ["M9", 222.000, 90.885],
    ["M9", 222.000, 94.885],
    ["M9", 292.000, 82.885],
    ["M9", 292.000, 86.885],
    ["M9", 292.000, 90.885],
    ["M9", 292.000, 94.885],
    ["M9", 302.000, 82.885],
    ["M9", 302.000, 86.885],
    ["M9", 302.000, 90.885],
    ["M9", 302.000, 94.885],
    ["M9", 372.000, 82.885],
    ["M9", 372.000, 86.885],
    ["M9", 372.000, 90.885],
    ["M9", 372.000, 94.885],
    ["M9", 382.000, 82.885],
    ["M9", 382.000, 86.885],
    ["M9", 382.000, 90.885],
    ["M9", 382.000, 94.885],
    ["M9", 452.000, 82.885],
    ["M9", 452.000, 86.885],
    ["M9", 452.000, 90.885],
    ["M9", 452.000, 94.885],
    ["M9", 462.000, 82.885],
    ["M9", 462.000, 86.885],
    ["M9", 462.000, 90.885],
    ["M9", 462.000, 94.885],
    ["M9", 12.000, 122.885],
    ["M9", 12.000, 126.885],
    ["M9", 12.000, 130.885],
    ["M9", 12.000, 134.885],
    ["M9", 22.000, 122.885],
    ["M9", 22.000, 126.885],
    ["M9", 22.000, 130.885],
    ["M9", 22.000, 134.885],
    ["M9", 102.000, 122.885],
    ["M9", 102.000, 126.885],
    ["M9", 102.000, 130.885],
    ["M9", 102.000, 134.885],
    ["M9", 92.000, 122.885],
    ["M9", 92.000, 126.885],
    ["M9", 92.000, 130.885],
    ["M9", 92.000, 134.885],
    ["M9", 172.000, 122.885],
    ["M9", 172.000, 126.885],
    ["M9", 172.000, 130.885],
    ["M9", 172.000, 134.885],
    ["M9", 182.000, 122.885],
    ["M9", 182.000, 126.885],
    ["M9", 182.000, 130.885],
    ["M9", 182.000, 134.885],
    ["M9", 252.000, 122.885],
    ["M9", 252.000, 126.885],
    ["M9", 252.000, 130.885],
    ["M9", 252.000, 134.885],
    ["M9", 262.000, 122.885],
    ["M9", 262.000, 126.885],
    ["M9", 262.000, 130.885],
    ["M9", 262.000, 134.885],
    ["M9", 332.000, 122.885],
    ["M9", 332.000, 126.885],
    ["M9", 332.000, 130.885],
    ["M9", 332.000, 134.885],
    ["M9", 342.000, 122.885],
    ["M9", 342.000, 126.885],
    ["M9", 342.000, 130.885],
    ["M9", 342.000, 134.885],
    ["M9", 412.000, 122.885],
    ["M9", 412.000, 126.885],
    ["M9", 412.000, 130.885],
    ["M9", 412.000, 134.885],
    ["M9", 422.000, 122.885],
    ["M9", 422.000, 126.885],
    ["M9", 422.000, 130.885],
    ["M9", 422.000, 134.885],
    ["M9", 52.000, 162.885],
    ["M9", 52.000, 166.885],
    ["M9", 52.000, 170.885],
    ["M9", 52.000, 174.885],
    ["M9", 62.000, 162.885],
    ["M9", 62.000, 166.885],
    ["M9", 62.000, 170.885],
    ["M9", 62.000, 174.885],
    ["M9", 132.000, 162.885],
    ["M9", 132.000, 166.885],
    ["M9", 132.000, 170.885],
    ["M9", 132.000, 174.885],
    ["M9", 142.000, 162.885],
    ["M9", 142.000, 166.885],
    ["M9", 142.000, 170.885],
    ["M9", 142.000, 174.885],
    ["M9", 212.000, 162.885],
    ["M9", 212.000, 166.885],
    ["M9", 212.000, 170.885],
    ["M9", 212.000, 174.885],
    ["M9", 222.000, 162.885],
    ["M9", 222.000, 166.885],
    ["M9", 222.000, 170.885],
    ["M9", 222.000, 174.885],
    ["M9", 292.000, 162.885],
    ["M9", 292.000, 166.885],
    ["M9", 292.000, 170.885],
    ["M9", 292.000, 174.885],
    ["M9", 302.000, 162.885],
    ["M9", 302.000, 166.885],
    ["M9", 302.000, 170.885],
    ["M9", 302.000, 174.885],
    ["M9", 372.000, 162.885],
    ["M9", 372.000, 166.885],
    ["M9", 372.000, 170.885],
    ["M9", 372.000, 174.885],
    ["M9", 382.000, 162.885],
    ["M9", 382.000, 166.885],
    ["M9", 382.000, 170.885],
    ["M9", 382.000, 174.885],
    ["M9", 452.000, 162.885],
    ["M9", 452.000, 166.885],
    ["M9", 452.000, 170.885],
    ["M9", 452.000, 174.885],
    ["M9", 462.000, 162.885],
    ["M9", 462.000, 166.885],
    ["M9", 462.000, 170.885],
    ["M9", 462.000, 174.885],
    ["M9", 12.000, 202.885],
    ["M9", 12.000, 206.885],
    ["M9", 12.000, 210.885],
    ["M9", 12.000, 214.885],
    ["M9", 22.000, 202.885],
    ["M9", 22.000, 206.885],
    ["M9", 22.000, 210.885],
    ["M9", 22.000, 214.885],
    ["M9", 102.000, 202.885],
    ["M9", 102.000, 206.885],
    ["M9", 102.000, 210.885],
    ["M9", 102.000, 214.885],
    ["M9", 92.000, 202.885],
    ["M9", 92.000, 206.885],
    ["M9", 92.000, 210.885],
    ["M9", 92.000, 214.885],
    ["M9", 172.000, 202.885],
    ["M9", 172.000, 206.885],
    ["M9", 172.000, 210.885],
    ["M9", 172.000, 214.885],
    ["M9", 182.000, 202.885],
    ["M9", 182.000, 206.885],
    ["M9", 182.000, 210.885],
    ["M9", 182.000, 214.885],
    ["M9", 252.000, 202.885],
    ["M9", 252.000, 206.885],
    ["M9", 252.000, 210.885],
    ["M9", 252.000, 214.885],
    ["M9", 262.000, 202.885],
    ["M9", 262.000, 206.885],
    ["M9", 262.000, 210.885],
    ["M9", 262.000, 214.885],
    ["M9", 332.000, 202.885],
    ["M9", 332.000, 206.885],
    ["M9", 332.000, 210.885],
    ["M9", 332.000, 214.885],
    ["M9", 342.000, 202.885],
    ["M9", 342.000, 206.885],
    ["M9", 342.000, 210.885],
    ["M9", 342.000, 214.885],
    ["M9", 412.000, 202.885],
    ["M9", 412.000, 206.885],
    ["M9", 412.000, 210.885],
    ["M9", 412.000, 214.885],
    ["M9", 422.000, 202.885],
    ["M9", 422.000, 206.885],
    ["M9", 422.000, 210.885],
    ["M9", 422.000, 214.885],
    ["M9", 52.000, 242.885],
    ["M9", 52.000, 246.885],
    ["M9", 52.000, 250.885],
    ["M9", 52.000, 254.885],
    ["M9", 62.000, 242.885],
    ["M9", 62.000, 246.885],
    ["M9", 62.000, 250.885],
    ["M9", 62.000, 254.885],
    ["M9", 132.000, 242.885],
    ["M9", 132.000, 246.885],
    ["M9", 132.000, 250.885],
    ["M9", 132.000, 254.885],
    ["M9", 142.000, 242.885],
    ["M9", 142.000, 246.885],
    ["M9", 142.000, 250.885],
    ["M9", 142.000, 254.885],
    ["M9", 212.000, 242.885],
    ["M9", 212.000, 246.885],
    ["M9", 212.000, 250.885],
    ["M9", 212.000, 254.885],
    ["M9", 222.000, 242.885],
    ["M9", 222.000, 246.885],
    ["M9", 222.000, 250.885],
    ["M9", 222.000, 254.885],
    ["M9", 292.000, 242.885],
    ["M9", 292.000, 246.885],
    ["M9", 292.000, 250.885],
    ["M9", 292.000, 254.885],
    ["M9", 302.000, 242.885],
    ["M9", 302.000, 246.885],
    ["M9", 302.000, 250.885],
    ["M9", 302.000, 254.885],
    ["M9", 372.000, 242.885],
    ["M9", 372.000, 246.885],
    ["M9", 372.000, 250.885],
    ["M9", 372.000, 254.885],
    ["M9", 382.000, 242.885],
    ["M9", 382.000, 246.885],
    ["M9", 382.000, 250.885],
    ["M9", 382.000, 254.885],
    ["M9", 452.000, 242.885],
    ["M9", 452.000, 246.885],
    ["M9", 452.000, 250.885],
    ["M9", 452.000, 254.885],
    ["M9", 462.000, 242.885],
    ["M9", 462.000, 246.885],
    ["M9", 462.000, 250.885],
    ["M9", 462.000, 254.885],
    ["M9", 12.000, 282.885],
    ["M9", 12.000, 286.885],
    ["M9", 12.000, 290.885],
    ["M9", 12.000, 294.885],
    ["M9", 22.000, 282.885],
    ["M9", 22.000, 286.885],
    ["M9", 22.000, 290.885],
    ["M9", 22.000, 294.885],
    ["M9", 102.000, 282.885],
    ["M9", 102.000, 286.885],
    ["M9", 102.000, 290.885],
    ["M9", 102.000, 294.885],
    ["M9", 92.000, 282.885],
    ["M9", 92.000, 286.885],
    ["M9", 92.000, 290.885],
    ["M9", 92.000, 294.885],
    ["M9", 172.000, 282.885],
    ["M9", 172.000, 286.885],
    ["M9", 172.000, 290.885],
    ["M9", 172.000, 294.885],
    ["M9", 182.000, 282.885],
    ["M9", 182.000, 286.885],
    ["M9", 182.000, 290.885],
    ["M9", 182.000, 294.885],
    ["M9", 252.000, 282.885],
    ["M9", 252.000, 286.885],
    ["M9", 252.000, 290.885],
    ["M9", 252.000, 294.885],
    ["M9", 262.000, 282.885],
    ["M9", 262.000, 286.885],
    ["M9", 262.000, 290.885],
    ["M9", 262.000, 294.885],
    ["M9", 332.000, 282.885],
    ["M9", 332.000, 286.885],
    ["M9", 332.000, 290.885],
    ["M9", 332.000, 294.885],
    ["M9", 342.000, 282.885],
    ["M9", 342.000, 286.885],
    ["M9", 342.000, 290.885],
    ["M9", 342.000, 294.885],
    ["M9", 412.000, 282.885],
    ["M9", 412.000, 286.885],
    ["M9", 412.000, 290.885],
    ["M9", 412.000, 294.885],
    ["M9", 422.000, 282.885],
    ["M9", 422.000, 286.885],
    ["M9", 422.000, 290.885],
    ["M9", 422.000, 294.885],
    ["M9", 52.000, 322.885],
    ["M9", 52.000, 326.885],
    ["M9", 52.000, 330.885],
    ["M9", 52.000, 334.885],
    ["M9", 62.000, 322.885],
    ["M9", 62.000, 326.885],
    ["M9", 62.000, 330.885],
    ["M9", 62.000, 334.885],
    ["M9", 132.000, 322.885],
    ["M9", 132.000, 326.885],
    ["M9", 132.000, 330.885],
    ["M9", 132.000, 334.885],
    ["M9", 142.000, 322.885],
    ["M9", 142.000, 326.885],
    ["M9", 142.000, 330.885],
    ["M9", 142.000, 334.885],
    ["M9", 212.000, 322.885],
    ["M9", 212.000, 326.885],
    ["M9", 212.000, 330.885],
    ["M9", 212.000, 334.885],
    ["M9", 222.000, 322.885],
    ["M9", 222.000, 326.885],
    ["M9", 222.000, 330.885],
    ["M9", 222.000, 334.885],
    ["M9", 292.000, 322.885],
    ["M9", 292.000, 326.885],
    ["M9", 292.000, 330.885],
    ["M9", 292.000, 334.885],
    ["M9", 302.000, 322.885],
    ["M9", 302.000, 326.885],
    ["M9", 302.000, 330.885],
    ["M9", 302.000, 334.885],
    ["M9", 372.000, 322.885],
    ["M9", 372.000, 326.885],
    ["M9", 372.000, 330.885],
    ["M9", 372.000, 334.885],
    ["M9", 382.000, 322.885],
    ["M9", 382.000, 326.885],
    ["M9", 382.000, 330.885],
    ["M9", 382.000, 334.885],
    ["M9", 452.000, 322.885],
    ["M9", 452.000, 326.885],
    ["M9", 452.000, 330.885],
    ["M9", 452.000, 334.885],
    ["M9", 462.000, 322.885],
    ["M9", 462.000, 326.885],
    ["M9", 462.000, 330.885],
    ["M9", 462.000, 334.885],
]
