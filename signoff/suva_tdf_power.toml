# Bump feed points of the top, written by flow/power_grid.tcl

[power]
sources.VDD = [
    ["M9", 18.652, 14.620],
    ["M9", 18.652, 19.620],
    ["M9", 18.652, 24.620],
    ["M9", 18.652, 64.620],
    ["M9", 18.652, 69.620],
    ["M9", 18.652, 74.620],
    ["M9", 18.652, 114.620],
    ["M9", 18.652, 119.620],
    ["M9", 18.652, 124.620],
    ["M9", 18.652, 164.620],
    ["M9", 18.652, 169.620],
    ["M9", 18.652, 174.620],
    ["M9", 18.652, 214.620],
    ["M9", 18.652, 219.620],
    ["M9", 18.652, 224.620],
    ["M9", 18.652, 264.620],
    ["M9", 18.652, 269.620],
    ["M9", 18.652, 274.620],
    ["M9", 18.652, 314.620],
    ["M9", 18.652, 319.620],
    ["M9", 18.652, 324.620],
    ["M9", 18.652, 364.620],
    ["M9", 18.652, 369.620],
    ["M9", 18.652, 374.620],
    ["M9", 18.652, 414.620],
    ["M9", 18.652, 419.620],
    ["M9", 18.652, 424.620],
    ["M9", 18.652, 464.620],
    ["M9", 18.652, 469.620],
    ["M9", 18.652, 474.620],
    ["M9", 68.652, 14.620],
    ["M9", 68.652, 19.620],
    ["M9", 68.652, 24.620],
    ["M9", 68.652, 64.620],
    ["M9", 68.652, 69.620],
    ["M9", 68.652, 74.620],
    ["M9", 68.652, 114.620],
    ["M9", 68.652, 119.620],
    ["M9", 68.652, 124.620],
    ["M9", 68.652, 164.620],
    ["M9", 68.652, 169.620],
    ["M9", 68.652, 174.620],
    ["M9", 68.652, 214.620],
    ["M9", 68.652, 219.620],
    ["M9", 68.652, 224.620],
    ["M9", 68.652, 264.620],
    ["M9", 68.652, 269.620],
    ["M9", 68.652, 274.620],
    ["M9", 68.652, 314.620],
    ["M9", 68.652, 319.620],
    ["M9", 68.652, 324.620],
    ["M9", 68.652, 364.620],
    ["M9", 68.652, 369.620],
    ["M9", 68.652, 374.620],
    ["M9", 68.652, 414.620],
    ["M9", 68.652, 419.620],
    ["M9", 68.652, 424.620],
    ["M9", 68.652, 464.620],
    ["M9", 68.652, 469.620],
    ["M9", 68.652, 474.620],
    ["M9", 118.652, 14.620],
    ["M9", 118.652, 19.620],
    ["M9", 118.652, 24.620],
    ["M9", 118.652, 64.620],
    ["M9", 118.652, 69.620],
    ["M9", 118.652, 74.620],
    ["M9", 118.652, 114.620],
    ["M9", 118.652, 119.620],
    ["M9", 118.652, 124.620],
    ["M9", 118.652, 164.620],
    ["M9", 118.652, 169.620],
    ["M9", 118.652, 174.620],
    ["M9", 118.652, 214.620],
    ["M9", 118.652, 219.620],
    ["M9", 118.652, 224.620],
    ["M9", 118.652, 264.620],
    ["M9", 118.652, 269.620],
    ["M9", 118.652, 274.620],
    ["M9", 118.652, 314.620],
    ["M9", 118.652, 319.620],
    ["M9", 118.652, 324.620],
    ["M9", 118.652, 364.620],
    ["M9", 118.652, 369.620],
    ["M9", 118.652, 374.620],
    ["M9", 118.652, 414.620],
    ["M9", 118.652, 419.620],
    ["M9", 118.652, 424.620],
    ["M9", 118.652, 464.620],
    ["M9", 118.652, 469.620],
    ["M9", 118.652, 474.620],
    ["M9", 168.652, 14.620],
    ["M9", 168.652, 19.620],
    ["M9", 168.652, 24.620],
    ["M9", 168.652, 64.620],
    ["M9", 168.652, 69.620],
    ["M9", 168.652, 74.620],
    ["M9", 168.652, 114.620],
    ["M9", 168.652, 119.620],
    ["M9", 168.652, 124.620],
    ["M9", 168.652, 164.620],
    ["M9", 168.652, 169.620],
    ["M9", 168.652, 174.620],
    ["M9", 168.652, 214.620],
    ["M9", 168.652, 219.620],
    ["M9", 168.652, 224.620],
    ["M9", 168.652, 264.620],
    ["M9", 168.652, 269.620],
    ["M9", 168.652, 274.620],
    ["M9", 168.652, 314.620],
    ["M9", 168.652, 319.620],
    ["M9", 168.652, 324.620],
    ["M9", 168.652, 364.620],
    ["M9", 168.652, 369.620],
    ["M9", 168.652, 374.620],
    ["M9", 168.652, 414.620],
    ["M9", 168.652, 419.620],
    ["M9", 168.652, 424.620],
    ["M9", 168.652, 464.620],
    ["M9", 168.652, 469.620],
    ["M9", 168.652, 474.620],
    ["M9", 218.652, 14.620],
    ["M9", 218.652, 19.620],
    ["M9", 218.652, 24.620],
    ["M9", 218.652, 64.620],
    ["M9", 218.652, 69.620],
    ["M9", 218.652, 74.620],
    ["M9", 218.652, 114.620],
    ["M9", 218.652, 119.620],
    ["M9", 218.652, 124.620],
    ["M9", 218.652, 164.620],
    ["M9", 218.652, 169.620],
    ["M9", 218.652, 174.620],
    ["M9", 218.652, 214.620],
    ["M9", 218.652, 219.620],
    ["M9", 218.652, 224.620],
    ["M9", 218.652, 264.620],
    ["M9", 218.652, 269.620],
    ["M9", 218.652, 274.620],
    ["M9", 218.652, 314.620],
    ["M9", 218.652, 319.620],
    ["M9", 218.652, 324.620],
    ["M9", 218.652, 364.620],
    ["M9", 218.652, 369.620],
    ["M9", 218.652, 374.620],
    ["M9", 218.652, 414.620],
    ["M9", 218.652, 419.620],
    ["M9", 218.652, 424.620],
    ["M9", 218.652, 464.620],
    ["M9", 218.652, 469.620],
    ["M9", 218.652, 474.620],
    ["M9", 268.652, 14.620],
    ["M9", 268.652, 19.620],
    ["M9", 268.652, 24.620],
    ["M9", 268.652, 64.620],
    ["M9", 268.652, 69.620],
    ["M9", 268.652, 74.620],
    ["M9", 268.652, 114.620],
    ["M9", 268.652, 119.620],
    ["M9", 268.652, 124.620],
    ["M9", 268.652, 164.620],
    ["M9", 268.652, 169.620],
    ["M9", 268.652, 174.620],
    ["M9", 268.652, 214.620],
    ["M9", 268.652, 219.620],
    ["M9", 268.652, 224.620],
    ["M9", 268.652, 264.620],
    ["M9", 268.652, 269.620],
    ["M9", 268.652, 274.620],
    ["M9", 268.652, 314.620],
    ["M9", 268.652, 319.620],
    ["M9", 268.652, 324.620],
    ["M9", 268.652, 364.620],
    ["M9", 268.652, 369.620],
    ["M9", 268.652, 374.620],
    ["M9", 268.652, 414.620],
    ["M9", 268.652, 419.620],
    ["M9", 268.652, 424.620],
    ["M9", 268.652, 464.620],
    ["M9", 268.652, 469.620],
    ["M9", 268.652, 474.620],
    ["M9", 318.652, 14.620],
    ["M9", 318.652, 19.620],
    ["M9", 318.652, 24.620],
    ["M9", 318.652, 64.620],
    ["M9", 318.652, 69.620],
    ["M9", 318.652, 74.620],
    ["M9", 318.652, 114.620],
    ["M9", 318.652, 119.620],
    ["M9", 318.652, 124.620],
    ["M9", 318.652, 164.620],
    ["M9", 318.652, 169.620],
    ["M9", 318.652, 174.620],
    ["M9", 318.652, 214.620],
    ["M9", 318.652, 219.620],
    ["M9", 318.652, 224.620],
    ["M9", 318.652, 264.620],
    ["M9", 318.652, 269.620],
    ["M9", 318.652, 274.620],
    ["M9", 318.652, 314.620],
    ["M9", 318.652, 319.620],
    ["M9", 318.652, 324.620],
    ["M9", 318.652, 364.620],
    ["M9", 318.652, 369.620],
    ["M9", 318.652, 374.620],
    ["M9", 318.652, 414.620],
    ["M9", 318.652, 419.620],
    ["M9", 318.652, 424.620],
    ["M9", 318.652, 464.620],
    ["M9", 318.652, 469.620],
    ["M9", 318.652, 474.620],
    ["M9", 368.652, 14.620],
    ["M9", 368.652, 19.620],
    ["M9", 368.652, 24.620],
    ["M9", 368.652, 64.620],
    ["M9", 368.652, 69.620],
    ["M9", 368.652, 74.620],
    ["M9", 368.652, 114.620],
    ["M9", 368.652, 119.620],
    ["M9", 368.652, 124.620],
    ["M9", 368.652, 164.620],
    ["M9", 368.652, 169.620],
    ["M9", 368.652, 174.620],
    ["M9", 368.652, 214.620],
    ["M9", 368.652, 219.620],
    ["M9", 368.652, 224.620],
    ["M9", 368.652, 264.620],
    ["M9", 368.652, 269.620],
    ["M9", 368.652, 274.620],
    ["M9", 368.652, 314.620],
    ["M9", 368.652, 319.620],
    ["M9", 368.652, 324.620],
    ["M9", 368.652, 364.620],
    ["M9", 368.652, 369.620],
    ["M9", 368.652, 374.620],
    ["M9", 368.652, 414.620],
    ["M9", 368.652, 419.620],
    ["M9", 368.652, 424.620],
    ["M9", 368.652, 464.620],
    ["M9", 368.652, 469.620],
    ["M9", 368.652, 474.620],
    ["M9", 418.652, 14.620],
    ["M9", 418.652, 19.620],
    ["M9", 418.652, 24.620],
    ["M9", 418.652, 64.620],
    ["M9", 418.652, 69.620],
    ["M9", 418.652, 74.620],
    ["M9", 418.652, 114.620],
    ["M9", 418.652, 119.620],
    ["M9", 418.652, 124.620],
    ["M9", 418.652, 164.620],
    ["M9", 418.652, 169.620],
    ["M9", 418.652, 174.620],
    ["M9", 418.652, 214.620],
    ["M9", 418.652, 219.620],
    ["M9", 418.652, 224.620],
    ["M9", 418.652, 264.620],
    ["M9", 418.652, 269.620],
    ["M9", 418.652, 274.620],
    ["M9", 418.652, 314.620],
    ["M9", 418.652, 319.620],
    ["M9", 418.652, 324.620],
    ["M9", 418.652, 364.620],
    ["M9", 418.652, 369.620],
    ["M9", 418.652, 374.620],
    ["M9", 418.652, 414.620],
    ["M9", 418.652, 419.620],
    ["M9", 418.652, 424.620],
    ["M9", 418.652, 464.620],
    ["M9", 418.652, 469.620],
    ["M9", 418.652, 474.620],
    ["M9", 468.652, 14.620],
    ["M9", 468.652, 19.620],
    ["M9", 468.652, 24.620],
    ["M9", 468.652, 64.620],
    ["M9", 468.652, 69.620],
    ["M9", 468.652, 74.620],
    ["M9", 468.652, 114.620],
    ["M9", 468.652, 119.620],
    ["M9", 468.652, 124.620],
    ["M9", 468.652, 164.620],
    ["M9", 468.652, 169.620],
    ["M9", 468.652, 174.620],
    ["M9", 468.652, 214.620],
    ["M9", 468.652, 219.620],
    ["M9", 468.652, 224.620],
    ["M9", 468.652, 264.620],
    ["M9", 468.652, 269.620],
    ["M9", 468.652, 274.620],
    ["M9", 468.652, 314.620],
    ["M9", 468.652, 319.620],
    ["M9", 468.652, 324.620],
    ["M9", 468.652, 364.620],
    ["M9", 468.652, 369.620],
    ["M9", 468.652, 374.620],
    ["M9", 468.652, 414.620],
    ["M9", 468.652, 419.620],
    ["M9", 468.652, 424.620],
    ["M9", 468.652, 464.620],
    ["M9", 468.652, 469.620],
    ["M9", 468.652, 474.620],
    ["M9", 518.652, 14.620],
    ["M9", 518.652, 19.620],
    ["M9", 518.652, 24.620],
    ["M9", 518.652, 64.620],
    ["M9", 518.652, 69.620],
    ["M9", 518.652, 74.620],
    ["M9", 518.652, 114.620],
    ["M9", 518.652, 119.620],
    ["M9", 518.652, 124.620],
    ["M9", 518.652, 164.620],
    ["M9", 518.652, 169.620],
    ["M9", 518.652, 174.620],
    ["M9", 518.652, 214.620],
    ["M9", 518.652, 219.620],
    ["M9", 518.652, 224.620],
    ["M9", 518.652, 264.620],
    ["M9", 518.652, 269.620],
    ["M9", 518.652, 274.620],
    ["M9", 518.652, 314.620],
    ["M9", 518.652, 319.620],
    ["M9", 518.652, 324.620],
    ["M9", 518.652, 364.620],
    ["M9", 518.652, 369.620],
    ["M9", 518.652, 374.620],
    ["M9", 518.652, 414.620],
    ["M9", 518.652, 419.620],
    ["M9", 518.652, 424.620],
    ["M9", 518.652, 464.620],
    ["M9", 518.652, 469.620],
    ["M9", 518.652, 474.620],
    ["M9", 568.652, 14.620],
    ["M9", 568.652, 19.620],
    ["M9", 568.652, 24.620],
    ["M9", 568.652, 64.620],
    ["M9", 568.652, 69.620],
    ["M9", 568.652, 74.620],
    ["M9", 568.652, 114.620],
    ["M9", 568.652, 119.620],
    ["M9", 568.652, 124.620],
    ["M9", 568.652, 164.620],
    ["M9", 568.652, 169.620],
    ["M9", 568.652, 174.620],
    ["M9", 568.652, 214.620],
    ["M9", 568.652, 219.620],
    ["M9", 568.652, 224.620],
    ["M9", 568.652, 264.620],
    ["M9", 568.652, 269.620],
    ["M9", 568.652, 274.620],
    ["M9", 568.652, 314.620],
    ["M9", 568.652, 319.620],
    ["M9", 568.652, 324.620],
    ["M9", 568.652, 364.620],
    ["M9", 568.652, 369.620],
    ["M9", 568.652, 374.620],
    ["M9", 568.652, 414.620],
    ["M9", 568.652, 419.620],
    ["M9", 568.652, 424.620],
    ["M9", 568.652, 464.620],
    ["M9", 568.652, 469.620],
    ["M9", 568.652, 474.620],
]
sources.VSS = [
    ["M9", 43.652, 14.620],
    ["M9", 43.652, 19.620],
    ["M9", 43.652, 24.620],
    ["M9", 43.652, 64.620],
    ["M9", 43.652, 69.620],
    ["M9", 43.652, 74.620],
    ["M9", 43.652, 114.620],
    ["M9", 43.652, 119.620],
    ["M9", 43.652, 124.620],
    ["M9", 43.652, 164.620],
    ["M9", 43.652, 169.620],
    ["M9", 43.652, 174.620],
    ["M9", 43.652, 214.620],
    ["M9", 43.652, 219.620],
    ["M9", 43.652, 224.620],
    ["M9", 43.652, 264.620],
    ["M9", 43.652, 269.620],
    ["M9", 43.652, 274.620],
    ["M9", 43.652, 314.620],
    ["M9", 43.652, 319.620],
    ["M9", 43.652, 324.620],
    ["M9", 43.652, 364.620],
    ["M9", 43.652, 369.620],
    ["M9", 43.652, 374.620],
    ["M9", 43.652, 414.620],
    ["M9", 43.652, 419.620],
    ["M9", 43.652, 424.620],
    ["M9", 43.652, 464.620],
    ["M9", 43.652, 469.620],
    ["M9", 43.652, 474.620],
    ["M9", 93.652, 14.620],
    ["M9", 93.652, 19.620],
    ["M9", 93.652, 24.620],
    ["M9", 93.652, 64.620],
    ["M9", 93.652, 69.620],
    ["M9", 93.652, 74.620],
    ["M9", 93.652, 114.620],
    ["M9", 93.652, 119.620],
    ["M9", 93.652, 124.620],
    ["M9", 93.652, 164.620],
    ["M9", 93.652, 169.620],
    ["M9", 93.652, 174.620],
    ["M9", 93.652, 214.620],
    ["M9", 93.652, 219.620],
    ["M9", 93.652, 224.620],
    ["M9", 93.652, 264.620],
    ["M9", 93.652, 269.620],
    ["M9", 93.652, 274.620],
    ["M9", 93.652, 314.620],
    ["M9", 93.652, 319.620],
    ["M9", 93.652, 324.620],
    ["M9", 93.652, 364.620],
    ["M9", 93.652, 369.620],
    ["M9", 93.652, 374.620],
    ["M9", 93.652, 414.620],
    ["M9", 93.652, 419.620],
    ["M9", 93.652, 424.620],
    ["M9", 93.652, 464.620],
    ["M9", 93.652, 469.620],
    ["M9", 93.652, 474.620],
    ["M9", 143.652, 14.620],
    ["M9", 143.652, 19.620],
    ["M9", 143.652, 24.620],
    ["M9", 143.652, 64.620],
    ["M9", 143.652, 69.620],
    ["M9", 143.652, 74.620],
    ["M9", 143.652, 114.620],
    ["M9", 143.652, 119.620],
    ["M9", 143.652, 124.620],
    ["M9", 143.652, 164.620],
    ["M9", 143.652, 169.620],
    ["M9", 143.652, 174.620],
    ["M9", 143.652, 214.620],
    ["M9", 143.652, 219.620],
    ["M9", 143.652, 224.620],
    ["M9", 143.652, 264.620],
    ["M9", 143.652, 269.620],
    ["M9", 143.652, 274.620],
    ["M9", 143.652, 314.620],
    ["M9", 143.652, 319.620],
    ["M9", 143.652, 324.620],
    ["M9", 143.652, 364.620],
    ["M9", 143.652, 369.620],
    ["M9", 143.652, 374.620],
    ["M9", 143.652, 414.620],
    ["M9", 143.652, 419.620],
    ["M9", 143.652, 424.620],
    ["M9", 143.652, 464.620],
    ["M9", 143.652, 469.620],
    ["M9", 143.652, 474.620],
    ["M9", 193.652, 14.620],
    ["M9", 193.652, 19.620],
    ["M9", 193.652, 24.620],
    ["M9", 193.652, 64.620],
    ["M9", 193.652, 69.620],
    ["M9", 193.652, 74.620],
    ["M9", 193.652, 114.620],
    ["M9", 193.652, 119.620],
    ["M9", 193.652, 124.620],
    ["M9", 193.652, 164.620],
    ["M9", 193.652, 169.620],
    ["M9", 193.652, 174.620],
    ["M9", 193.652, 214.620],
    ["M9", 193.652, 219.620],
    ["M9", 193.652, 224.620],
    ["M9", 193.652, 264.620],
    ["M9", 193.652, 269.620],
    ["M9", 193.652, 274.620],
    ["M9", 193.652, 314.620],
    ["M9", 193.652, 319.620],
    ["M9", 193.652, 324.620],
    ["M9", 193.652, 364.620],
    ["M9", 193.652, 369.620],
    ["M9", 193.652, 374.620],
    ["M9", 193.652, 414.620],
    ["M9", 193.652, 419.620],
    ["M9", 193.652, 424.620],
    ["M9", 193.652, 464.620],
    ["M9", 193.652, 469.620],
    ["M9", 193.652, 474.620],
    ["M9", 243.652, 14.620],
    ["M9", 243.652, 19.620],
    ["M9", 243.652, 24.620],
    ["M9", 243.652, 64.620],
    ["M9", 243.652, 69.620],
    ["M9", 243.652, 74.620],
    ["M9", 243.652, 114.620],
    ["M9", 243.652, 119.620],
    ["M9", 243.652, 124.620],
    ["M9", 243.652, 164.620],
    ["M9", 243.652, 169.620],
    ["M9", 243.652, 174.620],
    ["M9", 243.652, 214.620],
    ["M9", 243.652, 219.620],
    ["M9", 243.652, 224.620],
    ["M9", 243.652, 264.620],
    ["M9", 243.652, 269.620],
    ["M9", 243.652, 274.620],
    ["M9", 243.652, 314.620],
    ["M9", 243.652, 319.620],
    ["M9", 243.652, 324.620],
    ["M9", 243.652, 364.620],
    ["M9", 243.652, 369.620],
    ["M9", 243.652, 374.620],
    ["M9", 243.652, 414.620],
    ["M9", 243.652, 419.620],
    ["M9", 243.652, 424.620],
    ["M9", 243.652, 464.620],
    ["M9", 243.652, 469.620],
    ["M9", 243.652, 474.620],
    ["M9", 293.652, 14.620],
    ["M9", 293.652, 19.620],
    ["M9", 293.652, 24.620],
    ["M9", 293.652, 64.620],
    ["M9", 293.652, 69.620],
    ["M9", 293.652, 74.620],
    ["M9", 293.652, 114.620],
    ["M9", 293.652, 119.620],
    ["M9", 293.652, 124.620],
    ["M9", 293.652, 164.620],
    ["M9", 293.652, 169.620],
    ["M9", 293.652, 174.620],
    ["M9", 293.652, 214.620],
    ["M9", 293.652, 219.620],
    ["M9", 293.652, 224.620],
    ["M9", 293.652, 264.620],
    ["M9", 293.652, 269.620],
    ["M9", 293.652, 274.620],
    ["M9", 293.652, 314.620],
    ["M9", 293.652, 319.620],
    ["M9", 293.652, 324.620],
    ["M9", 293.652, 364.620],
    ["M9", 293.652, 369.620],
    ["M9", 293.652, 374.620],
    ["M9", 293.652, 414.620],
    ["M9", 293.652, 419.620],
    ["M9", 293.652, 424.620],
    ["M9", 293.652, 464.620],
    ["M9", 293.652, 469.620],
    ["M9", 293.652, 474.620],
    ["M9", 343.652, 14.620],
    ["M9", 343.652, 19.620],
    ["M9", 343.652, 24.620],
    ["M9", 343.652, 64.620],
    ["M9", 343.652, 69.620],
    ["M9", 343.652, 74.620],
    ["M9", 343.652, 114.620],
    ["M9", 343.652, 119.620],
    ["M9", 343.652, 124.620],
    ["M9", 343.652, 164.620],
    ["M9", 343.652, 169.620],
    ["M9", 343.652, 174.620],
    ["M9", 343.652, 214.620],
    ["M9", 343.652, 219.620],
    ["M9", 343.652, 224.620],
    ["M9", 343.652, 264.620],
    ["M9", 343.652, 269.620],
    ["M9", 343.652, 274.620],
    ["M9", 343.652, 314.620],
    ["M9", 343.652, 319.620],
    ["M9", 343.652, 324.620],
    ["M9", 343.652, 364.620],
    ["M9", 343.652, 369.620],
    ["M9", 343.652, 374.620],
    ["M9", 343.652, 414.620],
    ["M9", 343.652, 419.620],
    ["M9", 343.652, 424.620],
    ["M9", 343.652, 464.620],
    ["M9", 343.652, 469.620],
    ["M9", 343.652, 474.620],
    ["M9", 393.652, 14.620],
    ["M9", 393.652, 19.620],
    ["M9", 393.652, 24.620],
    ["M9", 393.652, 64.620],
    ["M9", 393.652, 69.620],
    ["M9", 393.652, 74.620],
    ["M9", 393.652, 114.620],
    ["M9", 393.652, 119.620],
    ["M9", 393.652, 124.620],
    ["M9", 393.652, 164.620],
    ["M9", 393.652, 169.620],
    ["M9", 393.652, 174.620],
    ["M9", 393.652, 214.620],
    ["M9", 393.652, 219.620],
    ["M9", 393.652, 224.620],
    ["M9", 393.652, 264.620],
    ["M9", 393.652, 269.620],
    ["M9", 393.652, 274.620],
    ["M9", 393.652, 314.620],
    ["M9", 393.652, 319.620],
    ["M9", 393.652, 324.620],
    ["M9", 393.652, 364.620],
    ["M9", 393.652, 369.620],
    ["M9", 393.652, 374.620],
    ["M9", 393.652, 414.620],
    ["M9", 393.652, 419.620],
    ["M9", 393.652, 424.620],
    ["M9", 393.652, 464.620],
    ["M9", 393.652, 469.620],
    ["M9", 393.652, 474.620],
    ["M9", 443.652, 14.620],
    ["M9", 443.652, 19.620],
    ["M9", 443.652, 24.620],
    ["M9", 443.652, 64.620],
    ["M9", 443.652, 69.620],
    ["M9", 443.652, 74.620],
    ["M9", 443.652, 114.620],
    ["M9", 443.652, 119.620],
    ["M9", 443.652, 124.620],
    ["M9", 443.652, 164.620],
    ["M9", 443.652, 169.620],
    ["M9", 443.652, 174.620],
    ["M9", 443.652, 214.620],
    ["M9", 443.652, 219.620],
    ["M9", 443.652, 224.620],
    ["M9", 443.652, 264.620],
    ["M9", 443.652, 269.620],
    ["M9", 443.652, 274.620],
    ["M9", 443.652, 314.620],
    ["M9", 443.652, 319.620],
    ["M9", 443.652, 324.620],
    ["M9", 443.652, 364.620],
    ["M9", 443.652, 369.620],
    ["M9", 443.652, 374.620],
    ["M9", 443.652, 414.620],
    ["M9", 443.652, 419.620],
    ["M9", 443.652, 424.620],
    ["M9", 443.652, 464.620],
    ["M9", 443.652, 469.620],
    ["M9", 443.652, 474.620],
    ["M9", 493.652, 14.620],
    ["M9", 493.652, 19.620],
    ["M9", 493.652, 24.620],
    ["M9", 493.652, 64.620],
    ["M9", 493.652, 69.620],
    ["M9", 493.652, 74.620],
    ["M9", 493.652, 114.620],
    ["M9", 493.652, 119.620],
    ["M9", 493.652, 124.620],
    ["M9", 493.652, 164.620],
    ["M9", 493.652, 169.620],
    ["M9", 493.652, 174.620],
    ["M9", 493.652, 214.620],
    ["M9", 493.652, 219.620],
    ["M9", 493.652, 224.620],
    ["M9", 493.652, 264.620],
    ["M9", 493.652, 269.620],
    ["M9", 493.652, 274.620],
    ["M9", 493.652, 314.620],
    ["M9", 493.652, 319.620],
    ["M9", 493.652, 324.620],
    ["M9", 493.652, 364.620],
    ["M9", 493.652, 369.620],
    ["M9", 493.652, 374.620],
    ["M9", 493.652, 414.620],
    ["M9", 493.652, 419.620],
    ["M9", 493.652, 424.620],
    ["M9", 493.652, 464.620],
    ["M9", 493.652, 469.620],
    ["M9", 493.652, 474.620],
    ["M9", 543.652, 14.620],
    ["M9", 543.652, 19.620],
    ["M9", 543.652, 24.620],
    ["M9", 543.652, 64.620],
    ["M9", 543.652, 69.620],
    ["M9", 543.652, 74.620],
    ["M9", 543.652, 114.620],
    ["M9", 543.652, 119.620],
    ["M9", 543.652, 124.620],
    ["M9", 543.652, 164.620],
    ["M9", 543.652, 169.620],
    ["M9", 543.652, 174.620],
    ["M9", 543.652, 214.620],
    ["M9", 543.652, 219.620],
    ["M9", 543.652, 224.620],
    ["M9", 543.652, 264.620],
    ["M9", 543.652, 269.620],
    ["M9", 543.652, 274.620],
    ["M9", 543.652, 314.620],
    ["M9", 543.652, 319.620],
    ["M9", 543.652, 324.620],
    ["M9", 543.652, 364.620],
    ["M9", 543.652, 369.620],
    ["M9", 543.652, 374.620],
    ["M9", 543.652, 414.620],
    ["M9", 543.652, 419.620],
    ["M9", 543.652, 424.620],
    ["M9", 543.652, 464.620],
    ["M9", 543.652, 469.620],
    ["M9", 543.652, 474.620],
]
