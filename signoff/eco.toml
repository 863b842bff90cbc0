# ECO revision
name = "rans_enc-$revision"
design = "$eco_build/tree/design.json"

[files]
synth = "$eco_build/synth/rans_enc.v"
