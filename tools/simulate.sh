#!/bin/sh
set -eu

if [ $# -lt 3 ]; then
  echo "usage: simulate.sh RUN_DIR TOP [--library FILE] [--random-start SEED] [--activity SCOPE FROM_PS] -- FILE... +PLUSARG..." >&2
  exit 2
fi
run_dir=$1
top=$2
shift 2

options=""
libraries=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --library)
      libraries="$libraries -v $2"
      shift 2
      ;;
    --random-start)
      options="$options -initreg random:$2"
      shift 2
      ;;
    --activity)
      options="$options --activity $run_dir/activity.saif --activity-scope $2 --activity-from $3"
      shift 3
      ;;
    *)
      echo "simulate.sh: unknown option $1" >&2
      exit 2
      ;;
  esac
done
[ $# -gt 0 ] && shift

mkdir -p "$run_dir"
sources=""
plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
    *) sources="$sources $argument" ;;
  esac
done
printf '%s\n' $sources $libraries > "$run_dir/files.f"

# the kit cell models run without their specify blocks, so every cell is without delay or timing check
set -- poppy sim -f "$run_dir/files.f" --top "$top" -nospecify \
  --threads "${SIM_THREADS:-4}" --cache "${SIM_CACHE:-$run_dir/cache}" $options $plusargs
echo "$@" > "$run_dir/sim.cmd"
status=0
timeout "${SIM_TIMEOUT:-900}" "$@" > "$run_dir/sim.log" 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "simulate.sh: $top in $run_dir ran past ${SIM_TIMEOUT:-900} s" >> "$run_dir/sim.log"
fi
exit $status
