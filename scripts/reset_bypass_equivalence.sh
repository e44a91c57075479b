#!/usr/bin/env bash
# Equivalence of the reset synchronizer with a copy that sed changes

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 OUT LIBERTY RTL SED_OPTIONS..." >&2
  exit 2
fi
out=$1
liberty=$2
rtl=$3
shift 3

for file in "$liberty" "$rtl"; do
  if [ ! -r "$file" ]; then
    echo "reset bypass proof: cannot read $file"
    exit 2
  fi
done
if ! command -v yosys > /dev/null; then
  echo "reset bypass proof: yosys not found"
  exit 2
fi

# changed copy
rm -rf "$out" && mkdir -p "$out" || exit 2
cp "$rtl" "$out/original.sv" || exit 2
if ! sed "$@" "$rtl" > "$out/changed.sv"; then
  echo "reset bypass proof: sed $* failed"
  exit 2
fi
if cmp -s "$out/original.sv" "$out/changed.sv"; then
  echo "reset bypass proof: sed $* changed nothing in $rtl"
  exit 2
fi
diff "$out/original.sv" "$out/changed.sv" | grep '^[<>]'

# The AO22 bypass cell takes its function from the kit's Liberty. Each
# asynchronous clear is modelled twice, as an output mux (async2sync) and
# as logic between clock steps (clk2fflogic). The proof runs from a start of
# zeros and from an unknown start, in which an unknown output of the
# original must be matched by the same unknown in the copy.
steps=12
status=0
for model in async2sync clk2fflogic; do
  for start in zeros unknown; do
    name=$model.$start
    case $start in
      zeros) init="-set-init-zero" label="from zeros" ;;
      unknown) init="-set-init-undef -set-def-inputs" label="from an unknown start" ;;
    esac
    cat > "$out/$name.ys" <<EOF
read_liberty -ignore_miss_func $liberty
read_slang $out/original.sv --top rsp_reset_sync
rename rsp_reset_sync original
read_slang $out/changed.sv --top rsp_reset_sync
rename rsp_reset_sync changed
proc
$model
opt_clean
miter -equiv -flatten -make_assert original changed miter
hierarchy -top miter
sat -verify -prove-asserts -tempinduct $init -maxsteps $steps -show-inputs -show-outputs miter
EOF
    timeout 300 yosys -q -l "$out/$name.log" "$out/$name.ys" > /dev/null 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$out/$name.log"; then
      echo "reset bypass proof, $model $label: equivalent"
    elif grep -q "model found for base case: FAIL" "$out/$name.log"; then
      echo "reset bypass proof, $model $label: NOT equivalent, see $out/$name.log"
      status=1
    elif grep -q "Reached maximum number of time steps" "$out/$name.log"; then
      echo "reset bypass proof, $model $label: undecided after $steps steps"
      status=1
    else
      echo "reset bypass proof, $model $label: did not run (exit $code), see $out/$name.log"
      exit 2
    fi
  done
done
exit $status
