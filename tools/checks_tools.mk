# Tool commands of the project's own checks

CHECK_THREADS ?= 4

# Four-state simulation of a check's bench. The check fills {top} with the
# bench module and {files} with its file list. Specify blocks are left out,
# so that the kit's cell models run without timing.
CHECK_SIMULATOR = poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top {top} -f {files}
