# Turn the first mirrored bank SRAM so that its pins face away from its channel
0,/(fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN ;/s//\1 N ;/
