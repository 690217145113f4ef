# EARLY ON PURPOSE
# The check counts these registers, and the skew is also given without them.
set early_sinks {
    {u_seq.root_open$_DFFE_PP_} "the root gate's enable register, clocked 40 ps ahead of the others on a delay line of its own, so that the gate's own check passes"
}

# LEFT OUT OF THE CHECK
set excluded_sinks {}
