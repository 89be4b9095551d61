# ==============================================================
# cone_step.ys  one clock step of the twiddle relation in SAT
# ==============================================================

script in/state.ys
dffunmap

# A wire with two drivers or none fails here
check -assert

# Frame 1 takes the relation on a free state, frame 2 must keep it
sat -seq 2 -set-at 1 related 1 -prove related 1 -prove-skip 1 -verify -show-ports
