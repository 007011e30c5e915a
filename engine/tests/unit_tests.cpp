// Developer unit tests; the test name is the first argument.

#include <zlib.h>

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <string>

#include "dome/merge.h"
#include "dome/error.h"
#include "dome/graph.h"
#include "dome/incremental.h"
#include "dome/liberty.h"
#include "dome/problem.h"
#include "dome/shapes.h"
#include "dome/trunk.h"

using namespace dome;

namespace {

int failures = 0;

#define CHECK(condition)                                                             \
    do {                                                                             \
        if (!(condition)) {                                                          \
            std::cerr << __FILE__ << ":" << __LINE__ << ": CHECK " #condition "\n"; \
            ++failures;                                                              \
        }                                                                            \
    } while (0)

#define CHECK_NEAR(a, b, tolerance) CHECK(std::fabs((a) - (b)) <= (tolerance))

std::string temporary(const std::string& name) { return "/tmp/dome_engine_test_" + name; }

void writeText(const std::string& path, const std::string& text) { std::ofstream(path) << text; }

void writeGzip(const std::string& path, const std::string& text) {
    gzFile file = gzopen(path.c_str(), "wb");
    gzwrite(file, text.data(), static_cast<unsigned>(text.size()));
    gzclose(file);
}

template <typename Function>
std::string errorOf(Function function) {
    try {
        function();
    } catch (const InputError& error) {
        return error.what();
    }
    return "";
}

// Load-major template in ns and pF, so that both conversions and the axis
// swap are exercised.
const char* kLibrary = R"(
library (tiny) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (load_first) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.003");
    index_2 ("0.010, 0.050");
  }
  cell (BUF1) {
    area : 0.1
    pin (A) { direction : input; capacitance : 0.0012; }
    pin (Y) {
      direction : output;
      max_capacitance : 0.050;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (load_first) { values ("0.020, 0.030", "0.040, 0.050"); }
        rise_transition (load_first) { values ("0.010, 0.012", "0.030, 0.032"); }
      }
    }
  }
  cell (SKIPPED) { pin (A) { direction : input; capacitance : 1; } }
}
)";

void testLiberty() {
    writeGzip(temporary("tiny.lib.gz"), kLibrary);
    Library library = Library::read(temporary("tiny.lib.gz"), {"BUF1"});
    CHECK(library.cell("SKIPPED") == nullptr);
    const LibCell* cell = library.cell("BUF1");
    CHECK(cell != nullptr);
    if (!cell) return;
    CHECK_NEAR(cell->pin("A")->capacitance, 1.2, 1e-9);
    CHECK_NEAR(cell->pin("Y")->maxCapacitance, 50, 1e-9);
    const TimingArc* arc = combinationalArc(*cell, "A", "Y");
    CHECK(arc != nullptr);
    // Corner points in ps after the swap: slew 10/50 ps, load 1/3 fF.
    CHECK_NEAR(arc->cellRise.lookup(10, 1), 20, 1e-9);
    CHECK_NEAR(arc->cellRise.lookup(50, 1), 30, 1e-9);
    CHECK_NEAR(arc->cellRise.lookup(10, 3), 40, 1e-9);
    CHECK_NEAR(arc->cellRise.lookup(30, 2), 35, 1e-9);
    CHECK_NEAR(arc->cellRise.lookup(90, 1), 40, 1e-9);  // linear beyond the table

    // ASAP7 BUFx8 at SS, from the kit's own file
    const char* flow = std::getenv("FLOW_HOME");
    CHECK(flow != nullptr);
    if (!flow) return;
    Library asap7 = Library::read(std::string(flow) + "/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                  {"BUFx8_ASAP7_75t_R"});
    const LibCell* buffer = asap7.cell("BUFx8_ASAP7_75t_R");
    CHECK(buffer != nullptr);
    if (!buffer) return;
    CHECK_NEAR(buffer->pin("A")->riseCap(), 0.795801, 1e-6);
    CHECK_NEAR(combinationalArc(*buffer, "A", "Y")->cellRise.lookup(20, 23.04), 53.5536, 1e-4);

    std::string path = std::string(DOME_TEST_DATA) + "/tile_b_slow.lib";
    Library model = Library::read(path, {});
    Insertion insertion = clockTreeInsertion(*model.cell("tile_b"), "clk_core", "test");
    CHECK_NEAR(insertion.delay(30, true), 0.5 * (140.2 + 146.0), 1e-9);

    std::string text = kLibrary;
    writeText(temporary("broken.lib"), text.substr(0, text.size() / 2));
    CHECK(errorOf([&] { Library::read(temporary("broken.lib"), {}); }).find("Liberty syntax") != std::string::npos);
}

std::string smallProblem() {
    return "dome-problem 1\n"
           "units um ps fF kohm\n"
           "design top\n"
           "die 0 0 20 20\n"
           "site core 0.054 0.270\n"
           "layer M7 vertical 0.064 0.032 0.0125 0.147\n"
           "layer M8 horizontal 0.080 0.040 0.0084 0.160\n"
           "via M1 M2 V12 0.01\nvia M2 M3 V23 0.01\nvia M3 M4 V34 0.01\nvia M4 M5 V45 0.01\n"
           "via M5 M6 V56 0.01\nvia M6 M7 V67 0.01\nvia M7 M8 V78 0.0082\n"
           "track M7 2.000 0 20\ntrack M7 6.000 0 20\n"
           "track M8 3.000 0 20\ntrack M8 9.000 0 20\n"
           "blockage M7 5.5 4.0 6.5 8.0 macro u_block\n"
           "corner slow\n"
           "buffer BUF1 0.5 A Y\n"
           "limit slew 60\n"
           "clock c 1000 c\n"
           "port c M7 1.984 0 2.016 0.5\n"
           "net c c\n"
           "load c u_part/clk\n"
           "sink u_part/clk part clk N M6 5.0 15.0 7.0 15.072\n"
           "reach u_part/clk func c -\n";
}

void testProblem() {
    writeText(temporary("problem.txt"), smallProblem());
    Problem problem = readProblem(temporary("problem.txt"));
    CHECK(problem.tracks.size() == 4);
    CHECK(problem.via(6) && problem.via(6)->name == "V67");
    CHECK_NEAR(problem.layer("M8").resistance, 0.0084, 1e-12);

    auto variant = [&](const std::string& from, const std::string& to) {
        std::string text = smallProblem();
        text.replace(text.find(from), from.size(), to);
        writeText(temporary("variant.txt"), text);
        return errorOf([&] { readProblem(temporary("variant.txt")); });
    };
    CHECK(variant("design top", "desing top").find("variant.txt:3: unknown record 'desing'") != std::string::npos);
    CHECK(variant("die 0 0 20 20", "die 0 0 20").find(":4: record 'die' takes 4 fields") != std::string::npos);
    CHECK(variant("limit slew 60", "limit slew 6O").find("bad number '6O'") != std::string::npos);
    CHECK(variant("dome-problem 1", "dome-problem 3").find("unsupported problem version 3") != std::string::npos);
    CHECK(variant("units um ps fF kohm", "units um ps pF kohm").find("units must be") != std::string::npos);
    CHECK(variant("layer M8 horizontal", "layer M8 diagonal").find("vertical or horizontal") != std::string::npos);
}

void testGraph() {
    writeText(temporary("graph.txt"), smallProblem());
    Problem problem = readProblem(temporary("graph.txt"));
    Graph graph = buildGraph(problem);
    // The M7 track at x = 6 is cut in two by the blockage, which keeps the
    // wire one spacing plus half a width away (0.048 um).
    int m7 = 0, m8 = 0;
    for (auto& track : graph.tracks) (track.vertical ? m7 : m8)++;
    CHECK(m7 == 3);
    CHECK(m8 == 2);
    for (auto& track : graph.tracks)
        if (track.vertical && track.coordinate == 6.0 && track.start == 0) CHECK_NEAR(track.end, 3.952, 1e-9);
    // Four crossings, each a node on both layers
    int crossings = 0;
    for (auto& node : graph.nodes) crossings += node.crossing;
    CHECK(crossings == 8);
    CHECK(graph.sinkNodes[0].size() == 1);
    CHECK_NEAR(graph.nodes[graph.sinkNodes[0][0]].x, 6.0, 1e-9);
    CHECK_NEAR(graph.nodes[graph.sinkNodes[0][0]].y, 15.036, 1e-9);

    std::string text = smallProblem();
    text.replace(text.find("5.0 15.0 7.0"), 12, "3.0 15.0 5.0");
    writeText(temporary("graph2.txt"), text);
    Problem unreached = readProblem(temporary("graph2.txt"));
    CHECK(errorOf([&] { buildGraph(unreached); }).find("reaches sink u_part/clk") != std::string::npos);
}

// Elmore and PERI slew on one wire from an ideal port to a sink.
void testDelay() {
    writeText(temporary("delay.txt"), smallProblem());
    Problem problem = readProblem(temporary("delay.txt"));
    Graph graph = buildGraph(problem);
    Models models;
    models.corners = {"slow"};
    models.libraries.resize(1);
    models.cells.resize(1);
    Insertion insertion;
    insertion.rise.slews = {0, 100};
    insertion.rise.values = {100, 150};
    models.insertion = {{insertion}};
    models.sinkCap = {{10.0}};
    Engine engine(problem, models, graph);

    Tree tree;
    tree.net = 0;
    TreeNode root, sink;
    root.node = 0;
    root.children = {1};
    sink.node = graph.sinkNodes[0][0];
    sink.parent = 0;
    sink.length = 100;
    sink.sink = 0;
    tree.nodes = {root, sink};
    TreeTiming timing = engine.time(tree, 0, 0, 0, 0, 0, "");
    double r = 0.0125 * 100, c = 0.147 * 100;
    double elmore = r * (0.5 * c + 10) + engine.sinkAccessR(0) * 10;
    CHECK_NEAR(timing.rise[1], elmore, 1e-9);
    CHECK_NEAR(timing.riseSlew[1], std::log(9.0) * elmore, 1e-9);
    CHECK_NEAR(timing.wireCap, c, 1e-9);
    CHECK_NEAR(insertion.delay(timing.riseSlew[1], true), 100 + 0.5 * timing.riseSlew[1], 1e-9);
}

// Knobs of one side: up to eight stages of `stageSlow`/`stageFast` ps, each
// with detours of 0 to `reach` um at `detourSlow`/`detourFast` ps per um.
std::vector<Knob> knobCloud(double stageSlow, double stageFast, double detourSlow, double detourFast,
                            int reach = 100) {
    std::vector<Knob> knobs;
    for (int stages = 0; stages <= 8; ++stages)
        for (int um = 0; um <= reach; um += 2) {
            Knob knob;
            knob.stages = stages;
            knob.detour = um;
            knob.delay = {stageSlow * stages + detourSlow * um, stageFast * stages + detourFast * um};
            knob.cap = 0.6 * stages + 0.094 * um;
            knobs.push_back(knob);
        }
    return knobs;
}

// R16: two router pairs at 40/22.2 and 40/26.7 ps (slow/fast). Stages scale
// 1.78 times from fast to slow and detours 1.35 to 1.85 times, so only a
// detour on one side and stages on the other meet both corners.
void testMerge() {
    MergeSide a, b;
    a.delay = {40, 22.2};
    b.delay = {40, 26.7};
    a.knobs = knobCloud(8.9, 5.0, 0.27, 0.20);
    b.knobs = knobCloud(8.9, 5.0, 0.37, 0.20);
    MergeChoice choice = balanceMerge(a, b, 1.0);
    CHECK(choice.met);
    CHECK(choice.residual.size() == 2);
    CHECK(worstResidual(choice) <= 1.0);
    const Knob& knobA = a.knobs[choice.knobA];
    const Knob& knobB = b.knobs[choice.knobB];
    CHECK_NEAR(a.delay[0] + knobA.delay[0], b.delay[0] + knobB.delay[0], 1.0);
    CHECK_NEAR(a.delay[1] + knobA.delay[1], b.delay[1] + knobB.delay[1], 1.0);
    CHECK(knobA.detour > 0 && knobB.stages > 0);

    // Balanced sides take the plain setting, which costs nothing.
    MergeSide c = a;
    c.delay = {40, 22.2};
    choice = balanceMerge(a, c, 1.0);
    CHECK(choice.met && choice.cap == 0);

    // R1: a far pin at 330/200 ps against a pin behind the mux at 345/185 ps.
    // Only a long low-ratio detour behind the mux pin and stages on the far
    // pin meet both corners.
    a.delay = {330, 200};
    b.delay = {345, 185};
    a.knobs = knobCloud(17.8, 10.0, 12.0 / 40, 6.5 / 40, 500);
    b.knobs = knobCloud(17.8, 10.0, 0.27, 0.20, 500);
    choice = balanceMerge(a, b, 1.0);
    CHECK(choice.met);
    CHECK(a.knobs[choice.knobA].stages > b.knobs[choice.knobB].stages);

    // Out of reach: the least worst residual, not met
    b.knobs = {Knob()};
    b.knobs[0].delay = {0, 0};
    a.knobs = {Knob()};
    a.knobs[0].delay = {0, 0};
    choice = balanceMerge(a, b, 1.0);
    CHECK(!choice.met);
    CHECK_NEAR(worstResidual(choice), 15.0, 1e-9);
}

// Spacing between the engine's own shapes: the M2 stubs of two mux pins
// and an M3 stub that runs into another net's stack.
void testShapes() {
    writeText(temporary("shapes.txt"), smallProblem());
    Problem problem = readProblem(temporary("shapes.txt"));
    std::vector<Shape> shapes = {wireShape(problem, "mux_out", "M2", 10.0, 5.000, 10.3, 5.000),
                                 wireShape(problem, "clk_b", "M2", 10.0, 5.030, 10.2, 5.030)};
    // 0.030 um apart at 0.018 um wide leaves 0.012 um, under the 0.018 um rule
    CHECK(spacingConflicts(problem, shapes).size() == 1);
    shapes[1] = wireShape(problem, "clk_b", "M2", 10.0, 5.036, 10.2, 5.036);
    CHECK(spacingConflicts(problem, shapes).empty());
    shapes[1].net = "mux_out";
    shapes[1].box.y0 -= 0.01;
    CHECK(spacingConflicts(problem, shapes).empty());

    std::vector<Shape> placed = {padShape(problem, "mux_out", "M3", 12.304, 21.735)};
    CHECK(conflicts(problem, wireShape(problem, "clk_a", "M3", 12.304, 23.035, 12.304, 21.734), placed));
    // Line ends on one column need 0.031 um, so 0.027 um is too little.
    CHECK(conflicts(problem, wireShape(problem, "clk_a", "M3", 12.304, 20.435, 12.304, 21.690), placed));
    CHECK(!conflicts(problem, wireShape(problem, "clk_a", "M3", 12.304, 20.435, 12.304, 21.680), placed));
    // The next track over is only held to the side spacing.
    CHECK(!conflicts(problem, wireShape(problem, "clk_a", "M3", 12.340, 20.435, 12.340, 21.735), placed));
    CHECK(!conflicts(problem, wireShape(problem, "clk_a", "M7", 12.304, 23.035, 12.304, 21.734), placed));
    std::vector<std::string> lines = spacingConflicts(problem, {placed[0], wireShape(problem, "clk_a", "M3", 12.304, 23.0, 12.304, 21.7)});
    CHECK(lines.size() == 1 && lines[0].find("mux_out") != std::string::npos && lines[0].find("clk_a") != std::string::npos);

    // A mux output stack on its pin's height and another net's stub below
    // it on the same column, 48 nm apart at their centres
    std::vector<Shape> output = accessShapes(problem, "clk_core", 7, 202.768, 121.095, 203.013, 121.095);
    bool clash = false;
    for (auto& shape : accessShapes(problem, "net_b1", 7, 202.768, 119.747, 202.581, 121.047))
        clash = clash || conflicts(problem, shape, output);
    CHECK(clash);
    clash = false;
    for (auto& shape : accessShapes(problem, "net_b1", 7, 202.768, 119.747, 202.581, 121.020))
        clash = clash || conflicts(problem, shape, output);
    CHECK(!clash);
}

}  // namespace

// Released records: three kinds, blank lines skipped, anything else refused
// with its line
void testReleased() {
    writeText(temporary("released.txt"),
              "sink u_a/ck view blk changed: abstract changed\n\n"
              "cell dome_buf_3 site taken by placed cell plant\n"
              "net dome_net_1 wire on M7 crosses routing obstruction  \n");
    std::vector<ReleaseRecord> records = readReleased(temporary("released.txt"));
    CHECK(records.size() == 3);
    if (records.size() == 3) {
        CHECK(records[0].kind == "sink" && records[0].name == "u_a/ck");
        CHECK(records[0].cause == "view blk changed: abstract changed");
        CHECK(records[1].kind == "cell" && records[1].name == "dome_buf_3");
        CHECK(records[2].cause == "wire on M7 crosses routing obstruction");
    }
    for (const char* bad : {"cell dome_buf_3\n", "wire dome_net_1 crosses\n", "sink\n"}) {
        writeText(temporary("released_bad.txt"), std::string("net dome_net_2 moved\n") + bad);
        CHECK(errorOf([] { readReleased(temporary("released_bad.txt")); }).find("released_bad.txt:2:") != std::string::npos);
    }
    CHECK(!errorOf([] { readReleased(temporary("no_such_released.txt")); }).empty());
}

// Delta records of a solution against its base: a kept, a resized and a new
// buffer, a net that lost a load, a released sink and the kept sink's shift
void testDelta() {
    Problem problem;
    problem.corners = {"slow"};
    problem.buffers = {{"BUFx4", 0.378, "A", "Y"}, {"BUFx8", 0.648, "A", "Y"}};
    for (const char* name : {"u_a/ck", "u_b/ck"}) {
        Sink sink;
        sink.name = name;
        problem.sinks.push_back(sink);
        problem.reaches.push_back({name, "func", "clk", "-"});
    }
    const std::string head = "dome-solution 1\nunits um ps fF kohm\nround 0\nrule wire lowratio 2 20\n";
    const std::string base = head +
        "cell dome_buf_0 BUFx4 1.000 2.000 R0\ncell dome_buf_1 BUFx4 3.000 4.000 R0\n"
        "net clk clk\nload clk dome_buf_0/A\nwire clk M7 1.000 0.000 1.000 2.000\n"
        "net dome_net_0 dome_buf_0/Y\nload dome_net_0 dome_buf_1/A\nwire dome_net_0 M8 1.000 2.000 3.000 2.000\n"
        "net dome_net_1 dome_buf_1/Y\nload dome_net_1 u_a/ck\nload dome_net_1 u_b/ck\n"
        "wire dome_net_1 M8 3.000 4.000 9.000 4.000\n";
    const std::string now = head +
        "cell dome_buf_0 BUFx4 1.000 2.000 R0\ncell dome_buf_1 BUFx8 3.000 4.000 R0\ncell dome_buf_2 BUFx4 7.000 4.000 R0\n"
        "net clk clk\nload clk dome_buf_0/A\nwire clk M7 1.000 0.000 1.000 2.000\n"
        "net dome_net_0 dome_buf_0/Y\nload dome_net_0 dome_buf_1/A\nwire dome_net_0 M8 1.000 2.000 3.000 2.000\n"
        "net dome_net_1 dome_buf_1/Y\nload dome_net_1 u_a/ck\nload dome_net_1 dome_buf_2/A\n"
        "wire dome_net_1 M8 3.000 4.000 9.000 4.000\n"
        "net dome_net_2 dome_buf_2/Y\nload dome_net_2 u_b/ck\n";
    WrittenSolution written = parseSolution(base, "base");
    CHECK(written.rule == "wire lowratio 2 20" && written.cells.size() == 2 && written.nets.size() == 3);
    CHECK_NEAR(written.nets["dome_net_1"].length, 6.0, 1e-9);
    Transfer transfer;
    transfer.releasedSinks["u_b/ck"] = "changed: insertion tables";
    Latencies before = {{"u_a/ck func slow", 100.0}, {"u_b/ck func slow", 100.5}};
    Latencies after = {{"u_a/ck func slow", 103.0}, {"u_b/ck func slow", 103.2}};
    std::vector<std::string> lines = deltaRecords(problem, problem, written, parseSolution(now, "now"), transfer, before, after);
    auto has = [&](const std::string& line) {
        bool found = std::find(lines.begin(), lines.end(), line) != lines.end();
        if (!found) std::cerr << "no record '" << line << "'\n";
        return found;
    };
    CHECK(has("delta sink kept u_a/ck u_a/ck"));
    CHECK(has("delta sink released u_b/ck u_b/ck changed: insertion tables"));
    CHECK(has("delta cell kept dome_buf_0 dome_buf_0"));
    CHECK(has("delta cell changed dome_buf_1 dome_buf_1 master BUFx4 to BUFx8"));
    CHECK(has("delta cell added dome_buf_2 - BUFx4 at 7.000 4.000"));
    CHECK(has("delta net kept dome_net_0 dome_net_0"));
    CHECK(has("delta net changed dome_net_1 dome_net_1 loads changed"));
    CHECK(has("delta net added dome_net_2 - driven by dome_buf_2/Y"));
    CHECK(has("incremental cells 1 2 wire 4.0 10.0 sinks 0 2"));
    CHECK(has("shift clk func slow 3.00 mean of 1 kept sinks, which follow the targets of 1 released sinks"));
    CHECK(lines.size() == 11);
}

int main(int argc, char** argv) {
    std::map<std::string, std::function<void()>> tests = {
        {"liberty", testLiberty}, {"problem", testProblem}, {"graph", testGraph},
        {"delay", testDelay},     {"merge", testMerge}, {"shapes", testShapes},
        {"released", testReleased}, {"delta", testDelta}};
    if (argc != 2 || !tests.count(argv[1])) {
        std::cerr << "usage: engine-tests NAME\n";
        return 2;
    }
    try {
        tests[argv[1]]();
    } catch (const std::exception& error) {
        std::cerr << "unexpected exception: " << error.what() << "\n";
        return 1;
    }
    if (failures) std::cerr << failures << " check(s) failed\n";
    return failures ? 1 : 0;
}
