# Bump feed points of the top, written by flow/power_grid.tcl

[power]
sources.VDD = [
    ["M9", 14.220, 19.260],
    ["M9", 14.220, 24.260],
    ["M9", 14.220, 29.260],
    ["M9", 14.220, 69.260],
    ["M9", 14.220, 74.260],
    ["M9", 14.220, 79.260],
    ["M9", 14.220, 119.260],
    ["M9", 14.220, 124.260],
    ["M9", 14.220, 129.260],
    ["M9", 14.220, 169.260],
    ["M9", 14.220, 174.260],
    ["M9", 14.220, 179.260],
    ["M9", 14.220, 219.260],
    ["M9", 14.220, 224.260],
    ["M9", 14.220, 229.260],
    ["M9", 14.220, 269.260],
    ["M9", 14.220, 274.260],
    ["M9", 14.220, 279.260],
    ["M9", 14.220, 319.260],
    ["M9", 14.220, 324.260],
    ["M9", 14.220, 329.260],
    ["M9", 14.220, 369.260],
    ["M9", 14.220, 374.260],
    ["M9", 14.220, 379.260],
    ["M9", 64.220, 19.260],
    ["M9", 64.220, 24.260],
    ["M9", 64.220, 29.260],
    ["M9", 64.220, 69.260],
    ["M9", 64.220, 74.260],
    ["M9", 64.220, 79.260],
    ["M9", 64.220, 119.260],
    ["M9", 64.220, 124.260],
    ["M9", 64.220, 129.260],
    ["M9", 64.220, 169.260],
    ["M9", 64.220, 174.260],
    ["M9", 64.220, 179.260],
    ["M9", 64.220, 219.260],
    ["M9", 64.220, 224.260],
    ["M9", 64.220, 229.260],
    ["M9", 64.220, 269.260],
    ["M9", 64.220, 274.260],
    ["M9", 64.220, 279.260],
    ["M9", 64.220, 319.260],
    ["M9", 64.220, 324.260],
    ["M9", 64.220, 329.260],
    ["M9", 64.220, 369.260],
    ["M9", 64.220, 374.260],
    ["M9", 64.220, 379.260],
    ["M9", 114.220, 19.260],
    ["M9", 114.220, 24.260],
    ["M9", 114.220, 29.260],
    ["M9", 114.220, 69.260],
    ["M9", 114.220, 74.260],
    ["M9", 114.220, 79.260],
    ["M9", 114.220, 119.260],
    ["M9", 114.220, 124.260],
    ["M9", 114.220, 129.260],
    ["M9", 114.220, 169.260],
    ["M9", 114.220, 174.260],
    ["M9", 114.220, 179.260],
    ["M9", 114.220, 219.260],
    ["M9", 114.220, 224.260],
    ["M9", 114.220, 229.260],
    ["M9", 114.220, 269.260],
    ["M9", 114.220, 274.260],
    ["M9", 114.220, 279.260],
    ["M9", 114.220, 319.260],
    ["M9", 114.220, 324.260],
    ["M9", 114.220, 329.260],
    ["M9", 114.220, 369.260],
    ["M9", 114.220, 374.260],
    ["M9", 114.220, 379.260],
    ["M9", 164.220, 19.260],
    ["M9", 164.220, 24.260],
    ["M9", 164.220, 29.260],
    ["M9", 164.220, 69.260],
    ["M9", 164.220, 74.260],
    ["M9", 164.220, 79.260],
    ["M9", 164.220, 119.260],
    ["M9", 164.220, 124.260],
    ["M9", 164.220, 129.260],
    ["M9", 164.220, 169.260],
    ["M9", 164.220, 174.260],
    ["M9", 164.220, 179.260],
    ["M9", 164.220, 219.260],
    ["M9", 164.220, 224.260],
    ["M9", 164.220, 229.260],
    ["M9", 164.220, 269.260],
    ["M9", 164.220, 274.260],
    ["M9", 164.220, 279.260],
    ["M9", 164.220, 319.260],
    ["M9", 164.220, 324.260],
    ["M9", 164.220, 329.260],
    ["M9", 164.220, 369.260],
    ["M9", 164.220, 374.260],
    ["M9", 164.220, 379.260],
    ["M9", 214.220, 19.260],
    ["M9", 214.220, 24.260],
    ["M9", 214.220, 29.260],
    ["M9", 214.220, 69.260],
    ["M9", 214.220, 74.260],
    ["M9", 214.220, 79.260],
    ["M9", 214.220, 119.260],
    ["M9", 214.220, 124.260],
    ["M9", 214.220, 129.260],
    ["M9", 214.220, 169.260],
    ["M9", 214.220, 174.260],
    ["M9", 214.220, 179.260],
    ["M9", 214.220, 219.260],
    ["M9", 214.220, 224.260],
    ["M9", 214.220, 229.260],
    ["M9", 214.220, 269.260],
    ["M9", 214.220, 274.260],
    ["M9", 214.220, 279.260],
    ["M9", 214.220, 319.260],
    ["M9", 214.220, 324.260],
    ["M9", 214.220, 329.260],
    ["M9", 214.220, 369.260],
    ["M9", 214.220, 374.260],
    ["M9", 214.220, 379.260],
    ["M9", 264.220, 19.260],
    ["M9", 264.220, 24.260],
    ["M9", 264.220, 29.260],
    ["M9", 264.220, 69.260],
    ["M9", 264.220, 74.260],
    ["M9", 264.220, 79.260],
    ["M9", 264.220, 119.260],
    ["M9", 264.220, 124.260],
    ["M9", 264.220, 129.260],
    ["M9", 264.220, 169.260],
    ["M9", 264.220, 174.260],
    ["M9", 264.220, 179.260],
    ["M9", 264.220, 219.260],
    ["M9", 264.220, 224.260],
    ["M9", 264.220, 229.260],
    ["M9", 264.220, 269.260],
    ["M9", 264.220, 274.260],
    ["M9", 264.220, 279.260],
    ["M9", 264.220, 319.260],
    ["M9", 264.220, 324.260],
    ["M9", 264.220, 329.260],
    ["M9", 264.220, 369.260],
    ["M9", 264.220, 374.260],
    ["M9", 264.220, 379.260],
    ["M9", 314.220, 19.260],
    ["M9", 314.220, 24.260],
    ["M9", 314.220, 29.260],
    ["M9", 314.220, 69.260],
    ["M9", 314.220, 74.260],
    ["M9", 314.220, 79.260],
    ["M9", 314.220, 119.260],
    ["M9", 314.220, 124.260],
    ["M9", 314.220, 129.260],
    ["M9", 314.220, 169.260],
    ["M9", 314.220, 174.260],
    ["M9", 314.220, 179.260],
    ["M9", 314.220, 219.260],
    ["M9", 314.220, 224.260],
    ["M9", 314.220, 229.260],
    ["M9", 314.220, 269.260],
    ["M9", 314.220, 274.260],
    ["M9", 314.220, 279.260],
    ["M9", 314.220, 319.260],
    ["M9", 314.220, 324.260],
    ["M9", 314.220, 329.260],
    ["M9", 314.220, 369.260],
    ["M9", 314.220, 374.260],
    ["M9", 314.220, 379.260],
    ["M9", 364.220, 19.260],
    ["M9", 364.220, 24.260],
    ["M9", 364.220, 29.260],
    ["M9", 364.220, 69.260],
    ["M9", 364.220, 74.260],
    ["M9", 364.220, 79.260],
    ["M9", 364.220, 119.260],
    ["M9", 364.220, 124.260],
    ["M9", 364.220, 129.260],
    ["M9", 364.220, 169.260],
    ["M9", 364.220, 174.260],
    ["M9", 364.220, 179.260],
    ["M9", 364.220, 219.260],
    ["M9", 364.220, 224.260],
    ["M9", 364.220, 229.260],
    ["M9", 364.220, 269.260],
    ["M9", 364.220, 274.260],
    ["M9", 364.220, 279.260],
    ["M9", 364.220, 319.260],
    ["M9", 364.220, 324.260],
    ["M9", 364.220, 329.260],
    ["M9", 364.220, 369.260],
    ["M9", 364.220, 374.260],
    ["M9", 364.220, 379.260],
    ["M9", 414.220, 19.260],
    ["M9", 414.220, 24.260],
    ["M9", 414.220, 29.260],
    ["M9", 414.220, 69.260],
    ["M9", 414.220, 74.260],
    ["M9", 414.220, 79.260],
    ["M9", 414.220, 119.260],
    ["M9", 414.220, 124.260],
    ["M9", 414.220, 129.260],
    ["M9", 414.220, 169.260],
    ["M9", 414.220, 174.260],
    ["M9", 414.220, 179.260],
    ["M9", 414.220, 219.260],
    ["M9", 414.220, 224.260],
    ["M9", 414.220, 229.260],
    ["M9", 414.220, 269.260],
    ["M9", 414.220, 274.260],
    ["M9", 414.220, 279.260],
    ["M9", 414.220, 319.260],
    ["M9", 414.220, 324.260],
    ["M9", 414.220, 329.260],
    ["M9", 414.220, 369.260],
    ["M9", 414.220, 374.260],
    ["M9", 414.220, 379.260],
    ["M9", 464.220, 19.260],
    ["M9", 464.220, 24.260],
    ["M9", 464.220, 29.260],
    ["M9", 464.220, 69.260],
    ["M9", 464.220, 74.260],
    ["M9", 464.220, 79.260],
    ["M9", 464.220, 119.260],
    ["M9", 464.220, 124.260],
    ["M9", 464.220, 129.260],
    ["M9", 464.220, 169.260],
    ["M9", 464.220, 174.260],
    ["M9", 464.220, 179.260],
    ["M9", 464.220, 219.260],
    ["M9", 464.220, 224.260],
    ["M9", 464.220, 229.260],
    ["M9", 464.220, 269.260],
    ["M9", 464.220, 274.260],
    ["M9", 464.220, 279.260],
    ["M9", 464.220, 319.260],
    ["M9", 464.220, 324.260],
    ["M9", 464.220, 329.260],
    ["M9", 464.220, 369.260],
    ["M9", 464.220, 374.260],
    ["M9", 464.220, 379.260],
]
sources.VSS = [
    ["M9", 39.220, 19.260],
    ["M9", 39.220, 24.260],
    ["M9", 39.220, 29.260],
    ["M9", 39.220, 69.260],
    ["M9", 39.220, 74.260],
    ["M9", 39.220, 79.260],
    ["M9", 39.220, 119.260],
    ["M9", 39.220, 124.260],
    ["M9", 39.220, 129.260],
    ["M9", 39.220, 169.260],
    ["M9", 39.220, 174.260],
    ["M9", 39.220, 179.260],
    ["M9", 39.220, 219.260],
    ["M9", 39.220, 224.260],
    ["M9", 39.220, 229.260],
    ["M9", 39.220, 269.260],
    ["M9", 39.220, 274.260],
    ["M9", 39.220, 279.260],
    ["M9", 39.220, 319.260],
    ["M9", 39.220, 324.260],
    ["M9", 39.220, 329.260],
    ["M9", 39.220, 369.260],
    ["M9", 39.220, 374.260],
    ["M9", 39.220, 379.260],
    ["M9", 89.220, 19.260],
    ["M9", 89.220, 24.260],
    ["M9", 89.220, 29.260],
    ["M9", 89.220, 69.260],
    ["M9", 89.220, 74.260],
    ["M9", 89.220, 79.260],
    ["M9", 89.220, 119.260],
    ["M9", 89.220, 124.260],
    ["M9", 89.220, 129.260],
    ["M9", 89.220, 169.260],
    ["M9", 89.220, 174.260],
    ["M9", 89.220, 179.260],
    ["M9", 89.220, 219.260],
    ["M9", 89.220, 224.260],
    ["M9", 89.220, 229.260],
    ["M9", 89.220, 269.260],
    ["M9", 89.220, 274.260],
    ["M9", 89.220, 279.260],
    ["M9", 89.220, 319.260],
    ["M9", 89.220, 324.260],
    ["M9", 89.220, 329.260],
    ["M9", 89.220, 369.260],
    ["M9", 89.220, 374.260],
    ["M9", 89.220, 379.260],
    ["M9", 139.220, 19.260],
    ["M9", 139.220, 24.260],
    ["M9", 139.220, 29.260],
    ["M9", 139.220, 69.260],
    ["M9", 139.220, 74.260],
    ["M9", 139.220, 79.260],
    ["M9", 139.220, 119.260],
    ["M9", 139.220, 124.260],
    ["M9", 139.220, 129.260],
    ["M9", 139.220, 169.260],
    ["M9", 139.220, 174.260],
    ["M9", 139.220, 179.260],
    ["M9", 139.220, 219.260],
    ["M9", 139.220, 224.260],
    ["M9", 139.220, 229.260],
    ["M9", 139.220, 269.260],
    ["M9", 139.220, 274.260],
    ["M9", 139.220, 279.260],
    ["M9", 139.220, 319.260],
    ["M9", 139.220, 324.260],
    ["M9", 139.220, 329.260],
    ["M9", 139.220, 369.260],
    ["M9", 139.220, 374.260],
    ["M9", 139.220, 379.260],
    ["M9", 189.220, 19.260],
    ["M9", 189.220, 24.260],
    ["M9", 189.220, 29.260],
    ["M9", 189.220, 69.260],
    ["M9", 189.220, 74.260],
    ["M9", 189.220, 79.260],
    ["M9", 189.220, 119.260],
    ["M9", 189.220, 124.260],
    ["M9", 189.220, 129.260],
    ["M9", 189.220, 169.260],
    ["M9", 189.220, 174.260],
    ["M9", 189.220, 179.260],
    ["M9", 189.220, 219.260],
    ["M9", 189.220, 224.260],
    ["M9", 189.220, 229.260],
    ["M9", 189.220, 269.260],
    ["M9", 189.220, 274.260],
    ["M9", 189.220, 279.260],
    ["M9", 189.220, 319.260],
    ["M9", 189.220, 324.260],
    ["M9", 189.220, 329.260],
    ["M9", 189.220, 369.260],
    ["M9", 189.220, 374.260],
    ["M9", 189.220, 379.260],
    ["M9", 239.220, 19.260],
    ["M9", 239.220, 24.260],
    ["M9", 239.220, 29.260],
    ["M9", 239.220, 69.260],
    ["M9", 239.220, 74.260],
    ["M9", 239.220, 79.260],
    ["M9", 239.220, 119.260],
    ["M9", 239.220, 124.260],
    ["M9", 239.220, 129.260],
    ["M9", 239.220, 169.260],
    ["M9", 239.220, 174.260],
    ["M9", 239.220, 179.260],
    ["M9", 239.220, 219.260],
    ["M9", 239.220, 224.260],
    ["M9", 239.220, 229.260],
    ["M9", 239.220, 269.260],
    ["M9", 239.220, 274.260],
    ["M9", 239.220, 279.260],
    ["M9", 239.220, 319.260],
    ["M9", 239.220, 324.260],
    ["M9", 239.220, 329.260],
    ["M9", 239.220, 369.260],
    ["M9", 239.220, 374.260],
    ["M9", 239.220, 379.260],
    ["M9", 289.220, 19.260],
    ["M9", 289.220, 24.260],
    ["M9", 289.220, 29.260],
    ["M9", 289.220, 69.260],
    ["M9", 289.220, 74.260],
    ["M9", 289.220, 79.260],
    ["M9", 289.220, 119.260],
    ["M9", 289.220, 124.260],
    ["M9", 289.220, 129.260],
    ["M9", 289.220, 169.260],
    ["M9", 289.220, 174.260],
    ["M9", 289.220, 179.260],
    ["M9", 289.220, 219.260],
    ["M9", 289.220, 224.260],
    ["M9", 289.220, 229.260],
    ["M9", 289.220, 269.260],
    ["M9", 289.220, 274.260],
    ["M9", 289.220, 279.260],
    ["M9", 289.220, 319.260],
    ["M9", 289.220, 324.260],
    ["M9", 289.220, 329.260],
    ["M9", 289.220, 369.260],
    ["M9", 289.220, 374.260],
    ["M9", 289.220, 379.260],
    ["M9", 339.220, 19.260],
    ["M9", 339.220, 24.260],
    ["M9", 339.220, 29.260],
    ["M9", 339.220, 69.260],
    ["M9", 339.220, 74.260],
    ["M9", 339.220, 79.260],
    ["M9", 339.220, 119.260],
    ["M9", 339.220, 124.260],
    ["M9", 339.220, 129.260],
    ["M9", 339.220, 169.260],
    ["M9", 339.220, 174.260],
    ["M9", 339.220, 179.260],
    ["M9", 339.220, 219.260],
    ["M9", 339.220, 224.260],
    ["M9", 339.220, 229.260],
    ["M9", 339.220, 269.260],
    ["M9", 339.220, 274.260],
    ["M9", 339.220, 279.260],
    ["M9", 339.220, 319.260],
    ["M9", 339.220, 324.260],
    ["M9", 339.220, 329.260],
    ["M9", 339.220, 369.260],
    ["M9", 339.220, 374.260],
    ["M9", 339.220, 379.260],
    ["M9", 389.220, 19.260],
    ["M9", 389.220, 24.260],
    ["M9", 389.220, 29.260],
    ["M9", 389.220, 69.260],
    ["M9", 389.220, 74.260],
    ["M9", 389.220, 79.260],
    ["M9", 389.220, 119.260],
    ["M9", 389.220, 124.260],
    ["M9", 389.220, 129.260],
    ["M9", 389.220, 169.260],
    ["M9", 389.220, 174.260],
    ["M9", 389.220, 179.260],
    ["M9", 389.220, 219.260],
    ["M9", 389.220, 224.260],
    ["M9", 389.220, 229.260],
    ["M9", 389.220, 269.260],
    ["M9", 389.220, 274.260],
    ["M9", 389.220, 279.260],
    ["M9", 389.220, 319.260],
    ["M9", 389.220, 324.260],
    ["M9", 389.220, 329.260],
    ["M9", 389.220, 369.260],
    ["M9", 389.220, 374.260],
    ["M9", 389.220, 379.260],
    ["M9", 439.220, 19.260],
    ["M9", 439.220, 24.260],
    ["M9", 439.220, 29.260],
    ["M9", 439.220, 69.260],
    ["M9", 439.220, 74.260],
    ["M9", 439.220, 79.260],
    ["M9", 439.220, 119.260],
    ["M9", 439.220, 124.260],
    ["M9", 439.220, 129.260],
    ["M9", 439.220, 169.260],
    ["M9", 439.220, 174.260],
    ["M9", 439.220, 179.260],
    ["M9", 439.220, 219.260],
    ["M9", 439.220, 224.260],
    ["M9", 439.220, 229.260],
    ["M9", 439.220, 269.260],
    ["M9", 439.220, 274.260],
    ["M9", 439.220, 279.260],
    ["M9", 439.220, 319.260],
    ["M9", 439.220, 324.260],
    ["M9", 439.220, 329.260],
    ["M9", 439.220, 369.260],
    ["M9", 439.220, 374.260],
    ["M9", 439.220, 379.260],
]
