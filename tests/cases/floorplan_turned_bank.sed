# Turn the first bank SRAM, which stands upside down (S), so that its pins face away from its channel
0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) S ;/s//\1 FS ;/
