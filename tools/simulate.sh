#!/bin/sh
# Simulation run of a file list

file_list=$1
top=$2
seed=$3
threads=${4:-1}
shift $(( $# < 4 ? $# : 4 ))

# Pass plusargs as they are, and NAME=VALUE as a parameter of the top
for word in "$@"; do
  shift
  case $word in
    +*) set -- "$@" "$word" ;;
    *=*) set -- "$@" -G "$word" ;;
    *) echo "simulate.sh: cannot pass $word, give +PLUSARG or NAME=VALUE" >&2; exit 2 ;;
  esac
done

# Leave out the cell models' timing, because every run here is zero-delay. The thread count caps
# the build as well as the run, so that runs side by side keep to their share of the machine.
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" \
  -nospecify "$@"
