# Bump feed points of the top, written by flow/power_grid.tcl

[power]
sources.VDD = [
    ["M9", 8.284, 5.980],
    ["M9", 8.284, 10.980],
    ["M9", 8.284, 15.980],
    ["M9", 8.284, 55.980],
    ["M9", 8.284, 60.980],
    ["M9", 8.284, 65.980],
    ["M9", 8.284, 105.980],
    ["M9", 8.284, 110.980],
    ["M9", 8.284, 115.980],
    ["M9", 8.284, 155.980],
    ["M9", 8.284, 160.980],
    ["M9", 8.284, 165.980],
    ["M9", 8.284, 205.980],
    ["M9", 8.284, 210.980],
    ["M9", 8.284, 215.980],
    ["M9", 8.284, 255.980],
    ["M9", 8.284, 260.980],
    ["M9", 8.284, 265.980],
    ["M9", 8.284, 305.980],
    ["M9", 8.284, 310.980],
    ["M9", 8.284, 315.980],
    ["M9", 8.284, 355.980],
    ["M9", 8.284, 360.980],
    ["M9", 8.284, 365.980],
    ["M9", 8.284, 405.980],
    ["M9", 8.284, 410.980],
    ["M9", 8.284, 415.980],
    ["M9", 8.284, 455.980],
    ["M9", 8.284, 460.980],
    ["M9", 8.284, 465.980],
    ["M9", 58.284, 5.980],
    ["M9", 58.284, 10.980],
    ["M9", 58.284, 15.980],
    ["M9", 58.284, 55.980],
    ["M9", 58.284, 60.980],
    ["M9", 58.284, 65.980],
    ["M9", 58.284, 105.980],
    ["M9", 58.284, 110.980],
    ["M9", 58.284, 115.980],
    ["M9", 58.284, 155.980],
    ["M9", 58.284, 160.980],
    ["M9", 58.284, 165.980],
    ["M9", 58.284, 205.980],
    ["M9", 58.284, 210.980],
    ["M9", 58.284, 215.980],
    ["M9", 58.284, 255.980],
    ["M9", 58.284, 260.980],
    ["M9", 58.284, 265.980],
    ["M9", 58.284, 305.980],
    ["M9", 58.284, 310.980],
    ["M9", 58.284, 315.980],
    ["M9", 58.284, 355.980],
    ["M9", 58.284, 360.980],
    ["M9", 58.284, 365.980],
    ["M9", 58.284, 405.980],
    ["M9", 58.284, 410.980],
    ["M9", 58.284, 415.980],
    ["M9", 58.284, 455.980],
    ["M9", 58.284, 460.980],
    ["M9", 58.284, 465.980],
    ["M9", 108.284, 5.980],
    ["M9", 108.284, 10.980],
    ["M9", 108.284, 15.980],
    ["M9", 108.284, 55.980],
    ["M9", 108.284, 60.980],
    ["M9", 108.284, 65.980],
    ["M9", 108.284, 105.980],
    ["M9", 108.284, 110.980],
    ["M9", 108.284, 115.980],
    ["M9", 108.284, 155.980],
    ["M9", 108.284, 160.980],
    ["M9", 108.284, 165.980],
    ["M9", 108.284, 205.980],
    ["M9", 108.284, 210.980],
    ["M9", 108.284, 215.980],
    ["M9", 108.284, 255.980],
    ["M9", 108.284, 260.980],
    ["M9", 108.284, 265.980],
    ["M9", 108.284, 305.980],
    ["M9", 108.284, 310.980],
    ["M9", 108.284, 315.980],
    ["M9", 108.284, 355.980],
    ["M9", 108.284, 360.980],
    ["M9", 108.284, 365.980],
    ["M9", 108.284, 405.980],
    ["M9", 108.284, 410.980],
    ["M9", 108.284, 415.980],
    ["M9", 108.284, 455.980],
    ["M9", 108.284, 460.980],
    ["M9", 108.284, 465.980],
    ["M9", 158.284, 5.980],
    ["M9", 158.284, 10.980],
    ["M9", 158.284, 15.980],
    ["M9", 158.284, 55.980],
    ["M9", 158.284, 60.980],
    ["M9", 158.284, 65.980],
    ["M9", 158.284, 105.980],
    ["M9", 158.284, 110.980],
    ["M9", 158.284, 115.980],
    ["M9", 158.284, 155.980],
    ["M9", 158.284, 160.980],
    ["M9", 158.284, 165.980],
    ["M9", 158.284, 205.980],
    ["M9", 158.284, 210.980],
    ["M9", 158.284, 215.980],
    ["M9", 158.284, 255.980],
    ["M9", 158.284, 260.980],
    ["M9", 158.284, 265.980],
    ["M9", 158.284, 305.980],
    ["M9", 158.284, 310.980],
    ["M9", 158.284, 315.980],
    ["M9", 158.284, 355.980],
    ["M9", 158.284, 360.980],
    ["M9", 158.284, 365.980],
    ["M9", 158.284, 405.980],
    ["M9", 158.284, 410.980],
    ["M9", 158.284, 415.980],
    ["M9", 158.284, 455.980],
    ["M9", 158.284, 460.980],
    ["M9", 158.284, 465.980],
    ["M9", 208.284, 5.980],
    ["M9", 208.284, 10.980],
    ["M9", 208.284, 15.980],
    ["M9", 208.284, 55.980],
    ["M9", 208.284, 60.980],
    ["M9", 208.284, 65.980],
    ["M9", 208.284, 105.980],
    ["M9", 208.284, 110.980],
    ["M9", 208.284, 115.980],
    ["M9", 208.284, 155.980],
    ["M9", 208.284, 160.980],
    ["M9", 208.284, 165.980],
    ["M9", 208.284, 205.980],
    ["M9", 208.284, 210.980],
    ["M9", 208.284, 215.980],
    ["M9", 208.284, 255.980],
    ["M9", 208.284, 260.980],
    ["M9", 208.284, 265.980],
    ["M9", 208.284, 305.980],
    ["M9", 208.284, 310.980],
    ["M9", 208.284, 315.980],
    ["M9", 208.284, 355.980],
    ["M9", 208.284, 360.980],
    ["M9", 208.284, 365.980],
    ["M9", 208.284, 405.980],
    ["M9", 208.284, 410.980],
    ["M9", 208.284, 415.980],
    ["M9", 208.284, 455.980],
    ["M9", 208.284, 460.980],
    ["M9", 208.284, 465.980],
    ["M9", 258.284, 5.980],
    ["M9", 258.284, 10.980],
    ["M9", 258.284, 15.980],
    ["M9", 258.284, 55.980],
    ["M9", 258.284, 60.980],
    ["M9", 258.284, 65.980],
    ["M9", 258.284, 105.980],
    ["M9", 258.284, 110.980],
    ["M9", 258.284, 115.980],
    ["M9", 258.284, 155.980],
    ["M9", 258.284, 160.980],
    ["M9", 258.284, 165.980],
    ["M9", 258.284, 205.980],
    ["M9", 258.284, 210.980],
    ["M9", 258.284, 215.980],
    ["M9", 258.284, 255.980],
    ["M9", 258.284, 260.980],
    ["M9", 258.284, 265.980],
    ["M9", 258.284, 305.980],
    ["M9", 258.284, 310.980],
    ["M9", 258.284, 315.980],
    ["M9", 258.284, 355.980],
    ["M9", 258.284, 360.980],
    ["M9", 258.284, 365.980],
    ["M9", 258.284, 405.980],
    ["M9", 258.284, 410.980],
    ["M9", 258.284, 415.980],
    ["M9", 258.284, 455.980],
    ["M9", 258.284, 460.980],
    ["M9", 258.284, 465.980],
    ["M9", 308.284, 5.980],
    ["M9", 308.284, 10.980],
    ["M9", 308.284, 15.980],
    ["M9", 308.284, 55.980],
    ["M9", 308.284, 60.980],
    ["M9", 308.284, 65.980],
    ["M9", 308.284, 105.980],
    ["M9", 308.284, 110.980],
    ["M9", 308.284, 115.980],
    ["M9", 308.284, 155.980],
    ["M9", 308.284, 160.980],
    ["M9", 308.284, 165.980],
    ["M9", 308.284, 205.980],
    ["M9", 308.284, 210.980],
    ["M9", 308.284, 215.980],
    ["M9", 308.284, 255.980],
    ["M9", 308.284, 260.980],
    ["M9", 308.284, 265.980],
    ["M9", 308.284, 305.980],
    ["M9", 308.284, 310.980],
    ["M9", 308.284, 315.980],
    ["M9", 308.284, 355.980],
    ["M9", 308.284, 360.980],
    ["M9", 308.284, 365.980],
    ["M9", 308.284, 405.980],
    ["M9", 308.284, 410.980],
    ["M9", 308.284, 415.980],
    ["M9", 308.284, 455.980],
    ["M9", 308.284, 460.980],
    ["M9", 308.284, 465.980],
    ["M9", 358.284, 5.980],
    ["M9", 358.284, 10.980],
    ["M9", 358.284, 15.980],
    ["M9", 358.284, 55.980],
    ["M9", 358.284, 60.980],
    ["M9", 358.284, 65.980],
    ["M9", 358.284, 105.980],
    ["M9", 358.284, 110.980],
    ["M9", 358.284, 115.980],
    ["M9", 358.284, 155.980],
    ["M9", 358.284, 160.980],
    ["M9", 358.284, 165.980],
    ["M9", 358.284, 205.980],
    ["M9", 358.284, 210.980],
    ["M9", 358.284, 215.980],
    ["M9", 358.284, 255.980],
    ["M9", 358.284, 260.980],
    ["M9", 358.284, 265.980],
    ["M9", 358.284, 305.980],
    ["M9", 358.284, 310.980],
    ["M9", 358.284, 315.980],
    ["M9", 358.284, 355.980],
    ["M9", 358.284, 360.980],
    ["M9", 358.284, 365.980],
    ["M9", 358.284, 405.980],
    ["M9", 358.284, 410.980],
    ["M9", 358.284, 415.980],
    ["M9", 358.284, 455.980],
    ["M9", 358.284, 460.980],
    ["M9", 358.284, 465.980],
    ["M9", 408.284, 5.980],
    ["M9", 408.284, 10.980],
    ["M9", 408.284, 15.980],
    ["M9", 408.284, 55.980],
    ["M9", 408.284, 60.980],
    ["M9", 408.284, 65.980],
    ["M9", 408.284, 105.980],
    ["M9", 408.284, 110.980],
    ["M9", 408.284, 115.980],
    ["M9", 408.284, 155.980],
    ["M9", 408.284, 160.980],
    ["M9", 408.284, 165.980],
    ["M9", 408.284, 205.980],
    ["M9", 408.284, 210.980],
    ["M9", 408.284, 215.980],
    ["M9", 408.284, 255.980],
    ["M9", 408.284, 260.980],
    ["M9", 408.284, 265.980],
    ["M9", 408.284, 305.980],
    ["M9", 408.284, 310.980],
    ["M9", 408.284, 315.980],
    ["M9", 408.284, 355.980],
    ["M9", 408.284, 360.980],
    ["M9", 408.284, 365.980],
    ["M9", 408.284, 405.980],
    ["M9", 408.284, 410.980],
    ["M9", 408.284, 415.980],
    ["M9", 408.284, 455.980],
    ["M9", 408.284, 460.980],
    ["M9", 408.284, 465.980],
    ["M9", 458.284, 5.980],
    ["M9", 458.284, 10.980],
    ["M9", 458.284, 15.980],
    ["M9", 458.284, 55.980],
    ["M9", 458.284, 60.980],
    ["M9", 458.284, 65.980],
    ["M9", 458.284, 105.980],
    ["M9", 458.284, 110.980],
    ["M9", 458.284, 115.980],
    ["M9", 458.284, 155.980],
    ["M9", 458.284, 160.980],
    ["M9", 458.284, 165.980],
    ["M9", 458.284, 205.980],
    ["M9", 458.284, 210.980],
    ["M9", 458.284, 215.980],
    ["M9", 458.284, 255.980],
    ["M9", 458.284, 260.980],
    ["M9", 458.284, 265.980],
    ["M9", 458.284, 305.980],
    ["M9", 458.284, 310.980],
    ["M9", 458.284, 315.980],
    ["M9", 458.284, 355.980],
    ["M9", 458.284, 360.980],
    ["M9", 458.284, 365.980],
    ["M9", 458.284, 405.980],
    ["M9", 458.284, 410.980],
    ["M9", 458.284, 415.980],
    ["M9", 458.284, 455.980],
    ["M9", 458.284, 460.980],
    ["M9", 458.284, 465.980],
    ["M9", 508.284, 5.980],
    ["M9", 508.284, 10.980],
    ["M9", 508.284, 15.980],
    ["M9", 508.284, 55.980],
    ["M9", 508.284, 60.980],
    ["M9", 508.284, 65.980],
    ["M9", 508.284, 105.980],
    ["M9", 508.284, 110.980],
    ["M9", 508.284, 115.980],
    ["M9", 508.284, 155.980],
    ["M9", 508.284, 160.980],
    ["M9", 508.284, 165.980],
    ["M9", 508.284, 205.980],
    ["M9", 508.284, 210.980],
    ["M9", 508.284, 215.980],
    ["M9", 508.284, 255.980],
    ["M9", 508.284, 260.980],
    ["M9", 508.284, 265.980],
    ["M9", 508.284, 305.980],
    ["M9", 508.284, 310.980],
    ["M9", 508.284, 315.980],
    ["M9", 508.284, 355.980],
    ["M9", 508.284, 360.980],
    ["M9", 508.284, 365.980],
    ["M9", 508.284, 405.980],
    ["M9", 508.284, 410.980],
    ["M9", 508.284, 415.980],
    ["M9", 508.284, 455.980],
    ["M9", 508.284, 460.980],
    ["M9", 508.284, 465.980],
    ["M9", 558.284, 5.980],
    ["M9", 558.284, 10.980],
    ["M9", 558.284, 15.980],
    ["M9", 558.284, 55.980],
    ["M9", 558.284, 60.980],
    ["M9", 558.284, 65.980],
    ["M9", 558.284, 105.980],
    ["M9", 558.284, 110.980],
    ["M9", 558.284, 115.980],
    ["M9", 558.284, 155.980],
    ["M9", 558.284, 160.980],
    ["M9", 558.284, 165.980],
    ["M9", 558.284, 205.980],
    ["M9", 558.284, 210.980],
    ["M9", 558.284, 215.980],
    ["M9", 558.284, 255.980],
    ["M9", 558.284, 260.980],
    ["M9", 558.284, 265.980],
    ["M9", 558.284, 305.980],
    ["M9", 558.284, 310.980],
    ["M9", 558.284, 315.980],
    ["M9", 558.284, 355.980],
    ["M9", 558.284, 360.980],
    ["M9", 558.284, 365.980],
    ["M9", 558.284, 405.980],
    ["M9", 558.284, 410.980],
    ["M9", 558.284, 415.980],
    ["M9", 558.284, 455.980],
    ["M9", 558.284, 460.980],
    ["M9", 558.284, 465.980],
]
sources.VSS = [
    ["M9", 33.284, 5.980],
    ["M9", 33.284, 10.980],
    ["M9", 33.284, 15.980],
    ["M9", 33.284, 55.980],
    ["M9", 33.284, 60.980],
    ["M9", 33.284, 65.980],
    ["M9", 33.284, 105.980],
    ["M9", 33.284, 110.980],
    ["M9", 33.284, 115.980],
    ["M9", 33.284, 155.980],
    ["M9", 33.284, 160.980],
    ["M9", 33.284, 165.980],
    ["M9", 33.284, 205.980],
    ["M9", 33.284, 210.980],
    ["M9", 33.284, 215.980],
    ["M9", 33.284, 255.980],
    ["M9", 33.284, 260.980],
    ["M9", 33.284, 265.980],
    ["M9", 33.284, 305.980],
    ["M9", 33.284, 310.980],
    ["M9", 33.284, 315.980],
    ["M9", 33.284, 355.980],
    ["M9", 33.284, 360.980],
    ["M9", 33.284, 365.980],
    ["M9", 33.284, 405.980],
    ["M9", 33.284, 410.980],
    ["M9", 33.284, 415.980],
    ["M9", 33.284, 455.980],
    ["M9", 33.284, 460.980],
    ["M9", 33.284, 465.980],
    ["M9", 83.284, 5.980],
    ["M9", 83.284, 10.980],
    ["M9", 83.284, 15.980],
    ["M9", 83.284, 55.980],
    ["M9", 83.284, 60.980],
    ["M9", 83.284, 65.980],
    ["M9", 83.284, 105.980],
    ["M9", 83.284, 110.980],
    ["M9", 83.284, 115.980],
    ["M9", 83.284, 155.980],
    ["M9", 83.284, 160.980],
    ["M9", 83.284, 165.980],
    ["M9", 83.284, 205.980],
    ["M9", 83.284, 210.980],
    ["M9", 83.284, 215.980],
    ["M9", 83.284, 255.980],
    ["M9", 83.284, 260.980],
    ["M9", 83.284, 265.980],
    ["M9", 83.284, 305.980],
    ["M9", 83.284, 310.980],
    ["M9", 83.284, 315.980],
    ["M9", 83.284, 355.980],
    ["M9", 83.284, 360.980],
    ["M9", 83.284, 365.980],
    ["M9", 83.284, 405.980],
    ["M9", 83.284, 410.980],
    ["M9", 83.284, 415.980],
    ["M9", 83.284, 455.980],
    ["M9", 83.284, 460.980],
    ["M9", 83.284, 465.980],
    ["M9", 133.284, 5.980],
    ["M9", 133.284, 10.980],
    ["M9", 133.284, 15.980],
    ["M9", 133.284, 55.980],
    ["M9", 133.284, 60.980],
    ["M9", 133.284, 65.980],
    ["M9", 133.284, 105.980],
    ["M9", 133.284, 110.980],
    ["M9", 133.284, 115.980],
    ["M9", 133.284, 155.980],
    ["M9", 133.284, 160.980],
    ["M9", 133.284, 165.980],
    ["M9", 133.284, 205.980],
    ["M9", 133.284, 210.980],
    ["M9", 133.284, 215.980],
    ["M9", 133.284, 255.980],
    ["M9", 133.284, 260.980],
    ["M9", 133.284, 265.980],
    ["M9", 133.284, 305.980],
    ["M9", 133.284, 310.980],
    ["M9", 133.284, 315.980],
    ["M9", 133.284, 355.980],
    ["M9", 133.284, 360.980],
    ["M9", 133.284, 365.980],
    ["M9", 133.284, 405.980],
    ["M9", 133.284, 410.980],
    ["M9", 133.284, 415.980],
    ["M9", 133.284, 455.980],
    ["M9", 133.284, 460.980],
    ["M9", 133.284, 465.980],
    ["M9", 183.284, 5.980],
    ["M9", 183.284, 10.980],
    ["M9", 183.284, 15.980],
    ["M9", 183.284, 55.980],
    ["M9", 183.284, 60.980],
    ["M9", 183.284, 65.980],
    ["M9", 183.284, 105.980],
    ["M9", 183.284, 110.980],
    ["M9", 183.284, 115.980],
    ["M9", 183.284, 155.980],
    ["M9", 183.284, 160.980],
    ["M9", 183.284, 165.980],
    ["M9", 183.284, 205.980],
    ["M9", 183.284, 210.980],
    ["M9", 183.284, 215.980],
    ["M9", 183.284, 255.980],
    ["M9", 183.284, 260.980],
    ["M9", 183.284, 265.980],
    ["M9", 183.284, 305.980],
    ["M9", 183.284, 310.980],
    ["M9", 183.284, 315.980],
    ["M9", 183.284, 355.980],
    ["M9", 183.284, 360.980],
    ["M9", 183.284, 365.980],
    ["M9", 183.284, 405.980],
    ["M9", 183.284, 410.980],
    ["M9", 183.284, 415.980],
    ["M9", 183.284, 455.980],
    ["M9", 183.284, 460.980],
    ["M9", 183.284, 465.980],
    ["M9", 233.284, 5.980],
    ["M9", 233.284, 10.980],
    ["M9", 233.284, 15.980],
    ["M9", 233.284, 55.980],
    ["M9", 233.284, 60.980],
    ["M9", 233.284, 65.980],
    ["M9", 233.284, 105.980],
    ["M9", 233.284, 110.980],
    ["M9", 233.284, 115.980],
    ["M9", 233.284, 155.980],
    ["M9", 233.284, 160.980],
    ["M9", 233.284, 165.980],
    ["M9", 233.284, 205.980],
    ["M9", 233.284, 210.980],
    ["M9", 233.284, 215.980],
    ["M9", 233.284, 255.980],
    ["M9", 233.284, 260.980],
    ["M9", 233.284, 265.980],
    ["M9", 233.284, 305.980],
    ["M9", 233.284, 310.980],
    ["M9", 233.284, 315.980],
    ["M9", 233.284, 355.980],
    ["M9", 233.284, 360.980],
    ["M9", 233.284, 365.980],
    ["M9", 233.284, 405.980],
    ["M9", 233.284, 410.980],
    ["M9", 233.284, 415.980],
    ["M9", 233.284, 455.980],
    ["M9", 233.284, 460.980],
    ["M9", 233.284, 465.980],
    ["M9", 283.284, 5.980],
    ["M9", 283.284, 10.980],
    ["M9", 283.284, 15.980],
    ["M9", 283.284, 55.980],
    ["M9", 283.284, 60.980],
    ["M9", 283.284, 65.980],
    ["M9", 283.284, 105.980],
    ["M9", 283.284, 110.980],
    ["M9", 283.284, 115.980],
    ["M9", 283.284, 155.980],
    ["M9", 283.284, 160.980],
    ["M9", 283.284, 165.980],
    ["M9", 283.284, 205.980],
    ["M9", 283.284, 210.980],
    ["M9", 283.284, 215.980],
    ["M9", 283.284, 255.980],
    ["M9", 283.284, 260.980],
    ["M9", 283.284, 265.980],
    ["M9", 283.284, 305.980],
    ["M9", 283.284, 310.980],
    ["M9", 283.284, 315.980],
    ["M9", 283.284, 355.980],
    ["M9", 283.284, 360.980],
    ["M9", 283.284, 365.980],
    ["M9", 283.284, 405.980],
    ["M9", 283.284, 410.980],
    ["M9", 283.284, 415.980],
    ["M9", 283.284, 455.980],
    ["M9", 283.284, 460.980],
    ["M9", 283.284, 465.980],
    ["M9", 333.284, 5.980],
    ["M9", 333.284, 10.980],
    ["M9", 333.284, 15.980],
    ["M9", 333.284, 55.980],
    ["M9", 333.284, 60.980],
    ["M9", 333.284, 65.980],
    ["M9", 333.284, 105.980],
    ["M9", 333.284, 110.980],
    ["M9", 333.284, 115.980],
    ["M9", 333.284, 155.980],
    ["M9", 333.284, 160.980],
    ["M9", 333.284, 165.980],
    ["M9", 333.284, 205.980],
    ["M9", 333.284, 210.980],
    ["M9", 333.284, 215.980],
    ["M9", 333.284, 255.980],
    ["M9", 333.284, 260.980],
    ["M9", 333.284, 265.980],
    ["M9", 333.284, 305.980],
    ["M9", 333.284, 310.980],
    ["M9", 333.284, 315.980],
    ["M9", 333.284, 355.980],
    ["M9", 333.284, 360.980],
    ["M9", 333.284, 365.980],
    ["M9", 333.284, 405.980],
    ["M9", 333.284, 410.980],
    ["M9", 333.284, 415.980],
    ["M9", 333.284, 455.980],
    ["M9", 333.284, 460.980],
    ["M9", 333.284, 465.980],
    ["M9", 383.284, 5.980],
    ["M9", 383.284, 10.980],
    ["M9", 383.284, 15.980],
    ["M9", 383.284, 55.980],
    ["M9", 383.284, 60.980],
    ["M9", 383.284, 65.980],
    ["M9", 383.284, 105.980],
    ["M9", 383.284, 110.980],
    ["M9", 383.284, 115.980],
    ["M9", 383.284, 155.980],
    ["M9", 383.284, 160.980],
    ["M9", 383.284, 165.980],
    ["M9", 383.284, 205.980],
    ["M9", 383.284, 210.980],
    ["M9", 383.284, 215.980],
    ["M9", 383.284, 255.980],
    ["M9", 383.284, 260.980],
    ["M9", 383.284, 265.980],
    ["M9", 383.284, 305.980],
    ["M9", 383.284, 310.980],
    ["M9", 383.284, 315.980],
    ["M9", 383.284, 355.980],
    ["M9", 383.284, 360.980],
    ["M9", 383.284, 365.980],
    ["M9", 383.284, 405.980],
    ["M9", 383.284, 410.980],
    ["M9", 383.284, 415.980],
    ["M9", 383.284, 455.980],
    ["M9", 383.284, 460.980],
    ["M9", 383.284, 465.980],
    ["M9", 433.284, 5.980],
    ["M9", 433.284, 10.980],
    ["M9", 433.284, 15.980],
    ["M9", 433.284, 55.980],
    ["M9", 433.284, 60.980],
    ["M9", 433.284, 65.980],
    ["M9", 433.284, 105.980],
    ["M9", 433.284, 110.980],
    ["M9", 433.284, 115.980],
    ["M9", 433.284, 155.980],
    ["M9", 433.284, 160.980],
    ["M9", 433.284, 165.980],
    ["M9", 433.284, 205.980],
    ["M9", 433.284, 210.980],
    ["M9", 433.284, 215.980],
    ["M9", 433.284, 255.980],
    ["M9", 433.284, 260.980],
    ["M9", 433.284, 265.980],
    ["M9", 433.284, 305.980],
    ["M9", 433.284, 310.980],
    ["M9", 433.284, 315.980],
    ["M9", 433.284, 355.980],
    ["M9", 433.284, 360.980],
    ["M9", 433.284, 365.980],
    ["M9", 433.284, 405.980],
    ["M9", 433.284, 410.980],
    ["M9", 433.284, 415.980],
    ["M9", 433.284, 455.980],
    ["M9", 433.284, 460.980],
    ["M9", 433.284, 465.980],
    ["M9", 483.284, 5.980],
    ["M9", 483.284, 10.980],
    ["M9", 483.284, 15.980],
    ["M9", 483.284, 55.980],
    ["M9", 483.284, 60.980],
    ["M9", 483.284, 65.980],
    ["M9", 483.284, 105.980],
    ["M9", 483.284, 110.980],
    ["M9", 483.284, 115.980],
    ["M9", 483.284, 155.980],
    ["M9", 483.284, 160.980],
    ["M9", 483.284, 165.980],
    ["M9", 483.284, 205.980],
    ["M9", 483.284, 210.980],
    ["M9", 483.284, 215.980],
    ["M9", 483.284, 255.980],
    ["M9", 483.284, 260.980],
    ["M9", 483.284, 265.980],
    ["M9", 483.284, 305.980],
    ["M9", 483.284, 310.980],
    ["M9", 483.284, 315.980],
    ["M9", 483.284, 355.980],
    ["M9", 483.284, 360.980],
    ["M9", 483.284, 365.980],
    ["M9", 483.284, 405.980],
    ["M9", 483.284, 410.980],
    ["M9", 483.284, 415.980],
    ["M9", 483.284, 455.980],
    ["M9", 483.284, 460.980],
    ["M9", 483.284, 465.980],
    ["M9", 533.284, 5.980],
    ["M9", 533.284, 10.980],
    ["M9", 533.284, 15.980],
    ["M9", 533.284, 55.980],
    ["M9", 533.284, 60.980],
    ["M9", 533.284, 65.980],
    ["M9", 533.284, 105.980],
    ["M9", 533.284, 110.980],
    ["M9", 533.284, 115.980],
    ["M9", 533.284, 155.980],
    ["M9", 533.284, 160.980],
    ["M9", 533.284, 165.980],
    ["M9", 533.284, 205.980],
    ["M9", 533.284, 210.980],
    ["M9", 533.284, 215.980],
    ["M9", 533.284, 255.980],
    ["M9", 533.284, 260.980],
    ["M9", 533.284, 265.980],
    ["M9", 533.284, 305.980],
    ["M9", 533.284, 310.980],
    ["M9", 533.284, 315.980],
    ["M9", 533.284, 355.980],
    ["M9", 533.284, 360.980],
    ["M9", 533.284, 365.980],
    ["M9", 533.284, 405.980],
    ["M9", 533.284, 410.980],
    ["M9", 533.284, 415.980],
    ["M9", 533.284, 455.980],
    ["M9", 533.284, 460.980],
    ["M9", 533.284, 465.980],
]
