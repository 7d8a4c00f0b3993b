#!/usr/bin/env bash
# Equivalence of a netlist with the RTL or with a golden netlist

set -uo pipefail

here=$(dirname "$(readlink -f "$0")")
top=
netlist=
golden=
stages=
work=
scan=auto
threads=4
wall=300
clocks=
liberty=
lef=
scan_enable=scan_en
scan_out=scan_out
mutation=
rtl=()

fail() {
  echo "equiv: FAIL: $*" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --golden) golden=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --scan) scan=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    --liberty) liberty=$2; shift 2 ;;
    --lef) lef=$2; shift 2 ;;
    --scan-enable) scan_enable=$2; shift 2 ;;
    --scan-out) scan_out=$2; shift 2 ;;
    --mutation) mutation=$2; shift 2 ;;
    --) shift; rtl=("$@"); break ;;
    *) fail "unknown option $1" ;;
  esac
done

# check the inputs
[ -n "$top" ] || fail "no top given"
[ -n "$work" ] || fail "no work folder given"
[ -n "$clocks" ] || fail "no clocks given"
[ -n "$netlist" ] || fail "no netlist given (NETLIST=...)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -d "$stages" ] || fail "synthesis stages folder '$stages' not found"
if [ -n "$golden" ]; then
  [ -f "$golden" ] || fail "golden netlist $golden not found"
else
  [ ${#rtl[@]} -gt 0 ] || fail "no RTL sources given"
fi
for file in "${rtl[@]}" $liberty $mutation; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in gatesyn eqcheck tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# resolve links, which the checker refuses
mkdir -p "$work" || fail "cannot make $work"
work=$(readlink -f "$work")
netlist=$(readlink -f "$netlist")
stages=$(readlink -f "$stages")
[ -z "$golden" ] || golden=$(readlink -f "$golden")
liberty_real=()
for file in $liberty; do
  liberty_real+=("$(readlink -f "$file")")
done
rtl_real=()
for file in "${rtl[@]}"; do
  rtl_real+=("$(readlink -f "$file")")
done

# start from an empty work folder
rm -rf "$work/in"
rm -f "$work"/job.yaml "$work"/eqcheck.log "$work"/eqcheck.out "$work"/report.json "$work"/result.txt
mkdir -p "$work/in"
echo "equiv: netlist $netlist"
if [ -n "$golden" ]; then
  echo "equiv: golden $golden"
fi
echo "equiv: work folder $work"

# write the Verilog of a layout database
case $netlist in
  *.odb|*.def)
    command -v laypnr > /dev/null || fail "laypnr is not installed"
    echo "equiv: writing the Verilog of $(basename "$netlist")"
    EQUIV_LAYOUT=$netlist EQUIV_LEF="$lef" EQUIV_VERILOG=$work/in/layout.v \
      laypnr -exit -no_init -no_splash -threads "$threads" "$here/netlist.tcl" \
      > "$work/netlist.log" 2>&1 || fail "laypnr could not write the netlist, see $work/netlist.log"
    source_netlist=$work/in/layout.v
    ;;
  *)
    source_netlist=$netlist
    ;;
esac

# apply a mutation, for the test that the check can fail
if [ -n "$mutation" ]; then
  echo "equiv: applying the mutation $(basename "$mutation")"
  sed -f "$mutation" "$source_netlist" > "$work/in/mutant.v" || fail "the mutation could not be applied"
  ! cmp -s "$source_netlist" "$work/in/mutant.v" || fail "the mutation changed nothing"
  diff "$source_netlist" "$work/in/mutant.v" | sed 's/^/equiv:   /'
  source_netlist=$work/in/mutant.v
fi

# decide on scan by the cells of the netlist
if [ "$scan" = auto ]; then
  if grep -Eq '^\s*sg13g2_sdf[a-z0-9_]*\s' "$source_netlist"; then
    scan=yes
  else
    scan=no
  fi
fi
case $scan in
  yes) echo "equiv: scan flops present, $scan_enable held at 0 and $scan_out left out" ;;
  no) echo "equiv: no scan, every output compared" ;;
  *) fail "--scan takes auto, yes or no, not $scan" ;;
esac

# write the reference from the RTL, or take the golden netlist as it is
if [ -n "$golden" ]; then
  echo "equiv: taking the golden netlist as the reference"
  if [ $scan = yes ]; then
    tclsh "$here/drop_ports.tcl" "$golden" "$work/in/reference.v" "$top" "$scan_out" \
      || fail "could not take $scan_out off the golden netlist"
  else
    cp "$golden" "$work/in/reference.v" || fail "could not copy the golden netlist"
  fi

  # The macros of a netlist are cells of the libraries, so its list of
  # boxes is empty.
  : > "$work/in/reference.v.boxes"
  coarse_cells=false
  reference_name="golden netlist"
else
  echo "equiv: writing the reference from ${#rtl_real[@]} RTL files"
  reference_options=(--top "$top" --ignore-assertions --threads "$threads")
  for file in "${liberty_real[@]}"; do
    reference_options+=(--lib "$file")
  done
  if [ $scan = yes ]; then
    reference_options+=(--remove-port "$scan_out")
  fi
  gatesyn ref "${reference_options[@]}" --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "${rtl_real[@]}" > "$work/reference.log" 2>&1 \
    || fail "the reference could not be written, see $work/reference.log"
  [ -f "$work/in/reference.v.boxes" ] || fail "no list of boxes beside the reference"
  coarse_cells=true
  reference_name=RTL
fi

# copy the netlist, without the scan outputs
if [ $scan = yes ]; then
  tclsh "$here/drop_ports.tcl" "$source_netlist" "$work/in/netlist.v" "$top" "$scan_out" \
    || fail "could not take $scan_out off the netlist"
else
  cp "$source_netlist" "$work/in/netlist.v" || fail "could not copy the netlist"
fi

# fill in the job
quoted() {
  local list=() word
  for word in "$@"; do
    list+=("'$word'")
  done
  local IFS=,
  echo "${list[*]}" | sed 's/,/, /g'
}
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|$(quoted "${liberty_real[@]}")|" \
    -e "s|@CLOCKS@|$(quoted $clocks)|" \
    -e "s|@STAGES@|$stages|" \
    -e "s|@COARSE_CELLS@|$coarse_cells|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$here/job.yaml.in" > "$work/job.yaml" || fail "could not write the job"
if [ $scan = yes ]; then
  echo "constants: {$scan_enable: 0}" >> "$work/job.yaml"
fi

# run the check in the real folder, with a hard stop past its own budget
echo "equiv: checking with $threads threads, budget ${wall} s"
start=$(date +%s)
(cd "$work" && timeout --kill-after=30 $((wall + 120)) eqcheck --config job.yaml) \
  > "$work/eqcheck.out" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -n 1 | sed 's/.*Verdict: //')
[ -n "$verdict" ] || verdict="none (exit $status)"
{
  echo "netlist: $netlist"
  echo "golden: ${golden:-RTL}"
  echo "scan: $scan"
  echo "exit: $status"
  echo "seconds: $elapsed"
  echo "verdict: $verdict"
} > "$work/result.txt"
echo "equiv: verdict $verdict"

# Only a proof passes. A difference found ends with 1 and everything else
# with 2, so that a mutant test can tell a caught fault from a check that
# never ran.
if [ $status -eq 0 ] && [[ $verdict == EQUIVALENT* ]]; then
  echo "equiv: PASS in ${elapsed} s"
  exit 0
fi
if [ $status -eq 1 ]; then
  echo "equiv: FAIL, the netlist differs from the $reference_name (${elapsed} s), see $work/eqcheck.log" >&2
  exit 1
fi
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "the check was stopped after ${elapsed} s"
fi
fail "no proof (exit $status after ${elapsed} s), see $work/eqcheck.out"
