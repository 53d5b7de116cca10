// DPI side of the capture test's prediction run (Verilator): reads the generated register state of
// every pattern, hands each scan flop its value when the bench deposits a pattern, and writes each
// flop's state when the bench reads the captured state out.
#include <svdpi.h>

#include <cstdio>
#include <cstring>
#include <fstream>
#include <sstream>
#include <string>
#include <unordered_map>

namespace {

// Flop name -> one character per pattern, '0' or '1'
std::unordered_map<std::string, std::string> states;
std::FILE* predict_file = nullptr;
int pattern = -1;
int deposits = 0;
int readouts = 0;
int unknown_names = 0;

// Bench instance path to netlist instance name: the path starts with the bench and the block
const char* instance_name(const char* path) {
    static const char prefix[] = "capture_tb.dut.";
    if (std::strncmp(path, prefix, sizeof(prefix) - 1) == 0) {
        return path + sizeof(prefix) - 1;
    }
    return path;
}

}  // namespace

extern "C" int capture_open(const char* states_path, const char* predict_path) {
    std::ifstream in(states_path);
    if (!in) {
        std::printf("ERROR: cannot read %s\n", states_path);
        return -1;
    }
    std::string line;
    while (std::getline(in, line)) {
        if (line.empty() || line[0] == '#') {
            continue;
        }
        std::istringstream fields(line);
        std::string name;
        std::string bits;
        if (!(fields >> name >> bits) || bits.find_first_not_of("01") != std::string::npos) {
            std::printf("ERROR: unparsed line in %s: %s\n", states_path, line.c_str());
            return -1;
        }
        states[name] = bits;
    }
    predict_file = std::fopen(predict_path, "w");
    if (predict_file == nullptr) {
        std::printf("ERROR: cannot write %s\n", predict_path);
        return -1;
    }
    std::fprintf(predict_file, "# Predicted state after capture: pattern, flop, value\n");
    return static_cast<int>(states.size());
}

extern "C" void capture_set_pattern(int index) {
    pattern = index;
    deposits = 0;
    readouts = 0;
}

// Spare flops of the spare-cell islands (names spare_*) are on no chain, so the patterns give them no
// state. While unused they are held in reset (RESET_B tied low) and their gate is closed, so their state
// is 0; the prediction takes 0 and reads them out to no one. A used spare flop that no chain loads is
// known to the scan check's mask file, not to this bench: its endpoints are masked there.
static bool is_spare(const char* name) {
    return std::strncmp(name, "spare_", 6) == 0;
}
static int spare_deposits = 0;

extern "C" svBit capture_deposit(const char* path) {
    const char* name = instance_name(path);
    auto found = states.find(name);
    if (found == states.end() && is_spare(name)) {
        spare_deposits++;
        return 0;
    }
    if (found == states.end() || pattern < 0 || pattern >= static_cast<int>(found->second.size())) {
        std::printf("ERROR: no state for flop %s in pattern %d\n", name, pattern);
        unknown_names++;
        return 0;
    }
    deposits++;
    return found->second[pattern] == '1';
}

extern "C" void capture_readout(const char* path, svBit value) {
    if (is_spare(instance_name(path)) && states.find(instance_name(path)) == states.end()) {
        return;
    }
    std::fprintf(predict_file, "%d %s %d\n", pattern, instance_name(path), value ? 1 : 0);
    readouts++;
}

extern "C" int capture_deposits() { return deposits; }
extern "C" int capture_readouts() { return readouts; }
extern "C" int capture_unknown_names() { return unknown_names; }

extern "C" void capture_close() {
    if (spare_deposits > 0) {
        std::printf("spare flops on no chain, taken at 0 (held in reset): %d deposits\n", spare_deposits);
    }
    if (predict_file != nullptr) {
        std::fclose(predict_file);
        predict_file = nullptr;
    }
}
