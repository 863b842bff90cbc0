# Base revision
design = "design.json"

[files]
synth = "build/synth/rans_enc.v"
odb = "build/route/rans_enc.odb"
gds = "build/final/rans_enc.gds"
