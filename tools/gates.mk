# Gate-level simulation for the checks in tests/gates

# The checks fill in the file list, the top, the seed and their work folder.
# The kit's cell models run untimed, from X.
export GATES_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --seed {seed} --top {top} -f {files}
