#!/usr/bin/env bash
set -u

summary='^([0-9]+) passed, ([0-9]+) failed$'

# Faults planted in a copy of the model, each of which the cut group must catch
faults=""
if [[ ${1:-} == --plant ]]; then
  faults=$2
  shift 2
fi

normal=$("$@" | tail -n 1)
if [[ ! $normal =~ $summary ]]; then
  echo "selftest: no summary line from the normal run"
  exit 1
fi
total=$((BASH_REMATCH[1] + BASH_REMATCH[2]))

broken=$("$@" --break | tail -n 1)
if [[ ! $broken =~ $summary ]]; then
  echo "selftest: no summary line from the --break run"
  exit 1
fi
passed=${BASH_REMATCH[1]}
failed=${BASH_REMATCH[2]}

if ((total == 0 || passed != 0 || failed != total)); then
  echo "selftest: under --break $passed checks passed and $failed failed, of $total"
  exit 1
fi
echo "selftest: every one of the $total checks failed under --break"

[[ -z $faults ]] && exit 0

# PLANTED MODEL FAULTS
# PLANT_MODEL, PLANT_OBJECTS, PLANT_BUILD, PLANT_COMPILE and PLANT_ARGUMENTS
# come from the Makefile
for variable in PLANT_MODEL PLANT_OBJECTS PLANT_BUILD PLANT_COMPILE PLANT_ARGUMENTS; do
  if [[ -z ${!variable:-} ]]; then
    echo "selftest: $variable is not set"
    exit 1
  fi
done

status=0
count=0
while IFS=$'\t' read -r name changes; do
  [[ -z $name || $name == \#* ]] && continue
  count=$((count + 1))
  folder=$PLANT_BUILD/$count
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$PLANT_MODEL"/*.cpp "$PLANT_MODEL"/*.h "$folder"/

  # The text must occur exactly once, so that a rewritten model line shows here
  if ! python3 - "$folder/me_model.cpp" "$changes" <<'EOF'
import sys
path = sys.argv[1]
changes = [part.replace("\\n", "\n") for part in sys.argv[2].split("\t")]
source = open(path).read()
if not changes or len(changes) % 2:
    sys.exit("text without a replacement")
for text, replacement in zip(changes[0::2], changes[1::2]):
    if source.count(text) != 1:
        sys.exit(f"{text!r} occurs {source.count(text)} times")
    source = source.replace(text, replacement)
open(path, "w").write(source)
EOF
  then
    echo "selftest: fault '$name' could not be planted"
    status=1
    continue
  fi

  if ! (cd "$folder" && $PLANT_COMPILE -I. -c me_model.cpp me_coef.cpp me_io.cpp &&
        $PLANT_COMPILE $PLANT_OBJECTS me_model.o me_coef.o me_io.o -o model_tests) > "$folder/build.log" 2>&1; then
    echo "selftest: fault '$name' does not build, see $folder/build.log"
    status=1
    continue
  fi

  result=$(timeout 900 "$folder/model_tests" $PLANT_ARGUMENTS --group cut | tail -n 1)
  if [[ ! $result =~ $summary ]]; then
    echo "selftest: no summary line with fault '$name'"
    status=1
  elif ((BASH_REMATCH[2] == 0)); then
    echo "selftest: fault '$name' passes every check of the cut group"
    status=1
  else
    echo "selftest: fault '$name' fails ${BASH_REMATCH[2]} of $((BASH_REMATCH[1] + BASH_REMATCH[2])) checks of the cut group"
  fi
done < "$faults"

if ((count == 0)); then
  echo "selftest: no fault in $faults"
  exit 1
fi
exit $status
