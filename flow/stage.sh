# sourced by the flow scripts to keep a tool run whose inputs' content is unchanged
stage_hash() {
    { for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done
      yosys -V; nextpnr-ecp5 --version 2>&1; } | sha256sum | cut -d' ' -f1
}

stage_current() {
    local stamp=$1 hash=$2; shift 2
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || return 1
    for output in "$@"; do [ -s "$output" ] || return 1; done
}
