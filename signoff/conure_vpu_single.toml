# The top with a single bump row at its worst alignment, a case that the
# integration notes rule out; run with -D power=single
include = ["signoff/conure_vpu.toml"]
