#!/bin/sh
# ----------------------------------------------------------------------
# prove.sh
# Runs the equivalence job of one level
# ----------------------------------------------------------------------

# prove.sh LEVEL NETLIST HINTS WORK_DIR LIBS -- SOURCES..
set -eu

level=$1
netlist=$(realpath "$2")
hints=$(realpath "$3")
job=$(realpath "$(dirname "$0")/$level.yaml")
drop_port=$(realpath "$(dirname "$0")/drop_port.py")
work=$(realpath -m "$4")
shift 4

libs=""
while [ "$1" != "--" ]; do
    libs="$libs $1"
    shift
done
shift

# The checker refuses inputs reached through a link or lying in its own
# folder, so everything is copied one folder below the real work folder.
rm -rf "$work"
mkdir -p "$work/in"

lib_args=""
lib_list=""
for lib in $libs; do
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

gatesyn ref --top "$level" $lib_args --remove-port scan_out -o "$work/in/ref.v" "$@"
touch "$work/in/ref.v.boxes"
python3 "$drop_port" "$netlist" "$work/in/net.v" "$level" scan_out
cp -r "$hints" "$work/in/hints"

cp "$job" "$work/job.yaml"
echo "liberty_files: [$lib_list]" >> "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
