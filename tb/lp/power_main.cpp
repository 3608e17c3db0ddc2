// Harness of the power windows
#include "Vacq_power_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

namespace {

// A window as the bench marks it, and the part of it that this run traces
struct Window {
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t part = 0;
    uint64_t parts = 1;
    uint64_t part_ps = 0;
    uint64_t open_time = 0;
    uint64_t close_time = 0;
    uint64_t trace_from = 0;
    uint64_t trace_to = 0;
    bool opened = false;
    bool closed = false;
    bool tracing = false;
    bool traced = false;
};

std::map<std::string, Window> windows;
std::vector<std::pair<std::string, int>> requests;
bool edge = false;
int faults = 0;

std::string plusarg(VerilatedContext* context, const char* name, const char* fallback = "") {
    std::string prefix = std::string("+") + name + "=";
    std::string match = context->commandArgsPlusMatch(name);
    if (match.rfind(prefix, 0) != 0) return fallback;
    return match.substr(prefix.size());
}

void say(const char* text, const std::string& name, uint64_t time) {
    std::printf("power: %s %s at %llu ps\n", text, name.c_str(), (unsigned long long)time);
    std::fflush(stdout);
}

void fault(const std::string& text) {
    std::fprintf(stderr, "power: %s\n", text.c_str());
    faults++;
}

void mark(const std::string& name, bool open, uint64_t now) {
    auto found = windows.find(name);
    if (found == windows.end()) return;
    Window& window = found->second;
    if (open && !window.opened) {
        window.opened = true;
        window.open_time = now;
        say("window opens:", name, now);
    } else if (!open && window.opened && !window.closed) {
        window.closed = true;
        window.close_time = now;
        say("window closes:", name, now);
    }
}

// Sample the traced windows, opening and closing each part where its span begins and ends
bool sample(const std::string& folder, uint64_t now, bool dense) {
    bool tracing = false;
    for (auto& [name, window] : windows) {
        if (!window.opened || window.traced) continue;
        const bool last = window.part + 1 == window.parts;
        const uint64_t start = window.open_time + window.part * window.part_ps;
        const uint64_t end = window.open_time + (window.part + 1) * window.part_ps;
        if (!window.tracing && now >= start) {
            if (window.closed && now > window.close_time) {
                fault("window " + name + " closed before its part began");
                window.traced = true;
                continue;
            }
            window.saif->open(folder + "/" + name + ".saif");
            window.tracing = true;
            window.trace_from = now;
            say("tracing", name, now);
        }
        if (!window.tracing) continue;

        // Sample at clock edges only. No net of this bench changes twice between two edges of clk or smp_clk,
        // so the toggle counts equal those of a sample at every time step (+power_dense=1), at half the run time.
        const bool finish = last ? window.closed : window.closed || now >= end;
        if (dense || edge || now == window.trace_from || finish) window.saif->dump(now);
        if (!last && window.closed && now < end) fault("window " + name + " closed within its part");
        if (finish) {
            window.saif->close();
            window.tracing = false;
            window.traced = true;
            window.trace_to = now;
            say("traced", name, now);
        } else {
            tracing = true;
        }
    }
    edge = false;
    return tracing;
}

}  // namespace

extern "C" void power_window(const char* name, int open) { requests.emplace_back(name, open); }
extern "C" void power_edge() { edge = true; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string folder = plusarg(context.get(), "power_out");
    std::string names = plusarg(context.get(), "power_windows");
    std::string scope = plusarg(context.get(), "power_scope");
    const bool stop = plusarg(context.get(), "power_stop", "0") == "1";
    const bool dense = plusarg(context.get(), "power_dense", "0") == "1";
    if (folder.empty() || names.empty() || scope.empty()) {
        std::fprintf(stderr, "power: +power_out, +power_windows and +power_scope are required\n");
        return 2;
    }

    // Attach one SAIF writer for each traced window before the run starts
    // A window is NAME, or NAME:PART:PARTS:PART_PS for one of its parts of PART_PS each, the last to its end;
    // run is the whole run.
    auto top = std::make_unique<Vacq_power_tb>(context.get());
    std::stringstream list(names);
    for (std::string item; std::getline(list, item, ',');) {
        std::vector<std::string> fields;
        std::stringstream split(item);
        for (std::string field; std::getline(split, field, ':');) fields.push_back(field);
        Window& window = windows[fields[0]];
        if (fields.size() == 4) {
            window.part = std::strtoull(fields[1].c_str(), nullptr, 10);
            window.parts = std::strtoull(fields[2].c_str(), nullptr, 10);
            window.part_ps = std::strtoull(fields[3].c_str(), nullptr, 10);
        }
        if ((fields.size() != 1 && fields.size() != 4) || window.part >= window.parts
            || (window.parts > 1 && window.part_ps == 0)) {
            std::fprintf(stderr, "power: cannot read the window %s\n", item.c_str());
            return 2;
        }
        window.saif = std::make_unique<VerilatedSaifC>();
        top->trace(window.saif.get(), 99);
        window.saif->dumpvars(0, scope.c_str());
    }

    // Run, tracing each window between the bench's marks
    const uint64_t report_step = 100000000;
    uint64_t next_report = report_step;
    uint64_t now = 0;
    while (!context->gotFinish()) {
        top->eval();
        now = context->time();
        mark("run", true, now);
        for (const auto& [name, open] : requests) mark(name, open, now);
        requests.clear();
        const bool tracing = sample(folder, now, dense);
        if (tracing && now >= next_report) {
            std::printf("power: tracing at %.0f us\n", now * 1e-6);
            std::fflush(stdout);
        }
        while (next_report <= now) next_report += report_step;

        bool pending = !stop;
        for (const auto& [name, window] : windows) pending = pending || !window.traced;
        if (!pending || !top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    mark("run", false, now);
    sample(folder, now, dense);
    top->final();

    // Record the windows and the traced spans; a window that was not traced in full fails the run
    std::string table = folder + "/windows.tsv";
    FILE* out = std::fopen(table.c_str(), "w");
    if (!out) {
        std::fprintf(stderr, "power: cannot write %s\n", table.c_str());
        return 2;
    }
    std::fprintf(out, "window\tpart\tparts\topen_ps\tclose_ps\tfrom_ps\tto_ps\n");
    for (const auto& [name, window] : windows) {
        if (!window.closed || !window.traced || window.trace_to == 0) {
            fault("window " + name + " was not traced in full");
            continue;
        }
        std::fprintf(out, "%s\t%llu\t%llu\t%llu\t%llu\t%llu\t%llu\n", name.c_str(),
                     (unsigned long long)window.part, (unsigned long long)window.parts,
                     (unsigned long long)window.open_time, (unsigned long long)window.close_time,
                     (unsigned long long)window.trace_from, (unsigned long long)window.trace_to);
    }
    std::fclose(out);
    return faults ? 1 : 0;
}
