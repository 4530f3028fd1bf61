#!/usr/bin/env bash
# The checks that every landing runs; each step passes or fails on its own
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -4 "build/ci/$name.log"
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -40 "build/ci/$name.log"
    echo "--- $name: FAIL"
  fi
}

step tools make tools-present
step lib make lib
step function signoff run signoff/cdist.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step place make place
step check-place make check-place
step check-floorplan make check-floorplan
step check-cells make check-cells-place
step equivalence make equivalence
step early make early
step own-checks-fail make own-checks-fail
step layout-hashes-fail make layout-hashes-fail

# revision 1.3, on which revision 1.4's patch applies: the patch keeps every
# check of the bench
step rev13-patch python3 scripts/check_patch.py eco/die_enable.patch
step rev13-src make rev13-src

# revision 1.4: its patch keeps every check of revision 1.3's bench but those
# that name a rule of 1.4, and its bench, coverage and mutants pass
step rev14-patch python3 scripts/check_patch.py --revision 1.4 eco/die_enable_fixes.patch
step rev14-src make rev14-src
step rev14-function signoff run signoff/cdist_rev14.toml --only design,bench,coverage,mutants --out build/signoff/ci-function-rev14
step rev14-mutants make rev14-mutants
step rev14-apb-split make rev14-apb-split

# revision 1.4 built on every layer at 1.1 GHz, into a folder of its own
step place-rev14 make place REV=14-all
step check-place-rev14 make check-place REV=14-all
step check-floorplan-rev14 make check-floorplan REV=14-all FLOORPLAN_DEF=build/cdist_rev14/place/cdist.def
step check-cells-rev14 make check-cells-place REV=14-all
step equivalence-rev14 make equivalence REV=14-all
step early-rev14 make early REV=14-all
step rev14-config signoff validate signoff/cdist_rev14.toml

# the compact derivative at SKID_DEPTH 4: every bench run on its RTL, the
# stall run failing without the bench's depth line, and its mutants
step compact-src make compact-src
step compact-bench make compact-bench
step compact-depth-check make compact-depth-check
step compact-mutants make compact-mutants
step compact-apb-split make compact-apb-split

# the 1.25 GHz grade, from the same checkout into its own build folder
step function-1250 signoff run signoff/cdist_1250.toml --only design,bench --out build/signoff/ci-function-1250
step place-1250 make place-1250
step check-place-1250 make check-place-1250
step check-floorplan-1250 make check-floorplan-1250
step check-cells-1250 make check-cells-place-1250
step paths-place-1250 make paths-place-1250
step equivalence-1250 make equivalence-1250
step early-1250 make early-1250

# revision 1.4 built on every layer at 1.25 GHz, into a folder of its own
step place-rev14-1250 make place GRADE=1250 REV=14-all
step check-place-rev14-1250 make check-place GRADE=1250 REV=14-all
step check-floorplan-rev14-1250 make check-floorplan GRADE=1250 REV=14-all FLOORPLAN_DEF=build/cdist_1250_rev14/place/cdist.def
step check-cells-rev14-1250 make check-cells-place GRADE=1250 REV=14-all
step equivalence-rev14-1250 make equivalence GRADE=1250 REV=14-all
step early-rev14-1250 make early GRADE=1250 REV=14-all
step rev14-config-1250 signoff validate signoff/cdist_1250_rev14.toml

# the compact derivative on its own outline, into its own folder: the
# sign-off's function checks, the bench on its synthesized netlist, placement
step compact-function signoff run signoff/cdist_compact.toml --only design,bench,coverage,mutants --out build/signoff/ci-function-compact
step compact-gatesim-synth make compact-gatesim-synth
step place-compact make compact-place
step check-place-compact make compact-check-place
step check-floorplan-compact make compact-check-floorplan FLOORPLAN_DEF=build/cdist_compact/place/cdist.def
step check-cells-compact make compact-check-cells-place
step equivalence-compact make compact-equivalence
step early-compact make compact-early
step compact-config signoff validate signoff/cdist_compact.toml

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
